// Tile reader and base-plus-delta decoder for one color of the pixel path.
module tile_dec (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        disp_go,
  input  logic        drain,
  output logic        rd_req,
  output logic        rd_par,
  output logic [5:0]  rd_word,
  input  logic [63:0] rd_data,

  input  logic        pop,
  output logic [11:0] vth,
  output logic [11:0] gain,
  output logic        ready
);

  import ocmp_pkg::*;

  localparam int DEPTH = 3;          // current tile and two ahead
  localparam int READY_COLUMNS = 8;  // see READY

  // STATE
  // Occupancy counts stored words and reads in flight, so that two tiles
  // beyond the current one are always held or requested.
  logic        active;               // a line is being shown
  logic        filled;               // first reads of the line have returned
  logic [6:0]  next_tile;            // next tile to read
  logic        read_1;               // read requested one cycle ago
  logic        read_2;               // rd_data valid in this cycle
  logic [1:0]  occupancy;
  logic [1:0]  stored;
  logic [1:0]  head;                 // word of the current tile
  logic [1:0]  tail;                 // word written by the next return
  logic [1:0]  column;               // head column within the current tile
  logic [63:0] words [DEPTH];

  // NEXT STATE
  logic       line_start;
  logic       all_requested;
  logic       tile_done;
  logic       request;
  logic       line_done;
  logic [1:0] occupancy_next;
  logic [1:0] stored_next;
  logic [1:0] column_next;
  logic [3:0] remaining_next;
  logic       requested_next;
  logic       filled_next;

  // A switch during a drain is not taken, because the display restarts at
  // line 0 afterwards and the pixel clock may stop before the first reads.
  assign line_start     = disp_go && !drain;
  assign all_requested  = (next_tile == 7'(NUM_TILES));
  assign tile_done      = pop && (column == 2'd3);
  assign request        = active && !all_requested && ((occupancy - 2'(tile_done)) < 2'(DEPTH));
  assign line_done      = tile_done && all_requested && (occupancy == 2'd1);
  assign occupancy_next = occupancy - 2'(tile_done) + 2'(request);
  assign stored_next    = stored - 2'(tile_done) + 2'(read_2);
  assign column_next    = column + 2'(pop);
  assign remaining_next = {occupancy_next, 2'b0} - {2'b0, column_next};
  assign requested_next = all_requested || (request && (next_tile == 7'(NUM_TILES - 1)));
  assign filled_next    = active && !line_done
                          && (filled || ((stored_next == occupancy_next)
                                         && ((occupancy_next == 2'(DEPTH)) || requested_next)));

  function automatic logic [1:0] advance(input logic [1:0] index);
    return (index == 2'(DEPTH - 1)) ? 2'd0 : index + 2'd1;
  endfunction

  // READ REQUEST AND RETURN
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active    <= 1'b0;
      next_tile <= '0;
      rd_req    <= 1'b0;
      read_1    <= 1'b0;
      read_2    <= 1'b0;
      occupancy <= '0;
      stored    <= '0;
      head      <= '0;
      tail      <= '0;
      column    <= '0;
    end else if (line_start) begin
      // A new line drops whatever is held, reads in flight included.
      active    <= 1'b1;
      next_tile <= '0;
      rd_req    <= 1'b0;
      read_1    <= 1'b0;
      read_2    <= 1'b0;
      occupancy <= '0;
      stored    <= '0;
      head      <= '0;
      tail      <= '0;
      column    <= '0;
    end else begin
      rd_req    <= request;
      read_1    <= rd_req;
      read_2    <= read_1;
      occupancy <= occupancy_next;
      stored    <= stored_next;
      column    <= column_next;
      if (request) begin
        next_tile <= next_tile + 7'd1;
      end
      if (read_2) begin
        tail <= advance(tail);
      end
      if (tile_done) begin
        head <= advance(head);
      end
      if (line_done) begin
        active <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_par  <= 1'b0;
      rd_word <= '0;
    end else if (request) begin
      rd_par  <= next_tile[0];
      rd_word <= next_tile[6:1];
    end
  end

  always_ff @(posedge clk) begin
    if (read_2) begin
      words[tail] <= rd_data;
    end
  end

  // READY
  // The pixel port registers ready once more, so a pixel accepted on the
  // strength of this flag pops two edges after the flag was computed. The
  // youngest read counted in the occupancy may not have returned by then,
  // hence the margin of eight columns. Once the last tile is requested, every
  // remaining column is held in time, and the port counts its own columns.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      filled <= 1'b0;
      ready  <= 1'b0;
    end else if (line_start) begin
      filled <= 1'b0;
      ready  <= 1'b0;
    end else begin
      filled <= filled_next;
      ready  <= filled_next && (remaining_next != 4'd0)
                && ((remaining_next >= 4'(READY_COLUMNS)) || requested_next);
    end
  end

  // DECODE
  // The outputs are registers. While a line is filling they follow the head
  // column, and from then on every pop loads the column after it, which is
  // always held by then. Only the load enable depends on pop.
  logic        refresh;
  logic [1:0]  word_select;
  logic [1:0]  delta_select;
  logic [63:0] source;
  logic [4:0]  vth_delta;
  logic [4:0]  gain_delta;
  logic [13:0] vth_sum;
  logic [13:0] gain_sum;
  logic [11:0] vth_load;
  logic [11:0] gain_load;

  assign refresh      = active && !filled;
  assign word_select  = (!refresh && (column == 2'd3)) ? advance(head) : head;
  assign delta_select = refresh ? column : column + 2'd1;
  // word_select never reaches DEPTH, since head and its successor stay below
  // it. The read still names only stored words, so that an index past the end
  // is not left to the tools.
  always_comb begin
    source = words[DEPTH-1];
    for (int i = 0; i < DEPTH - 1; i++)
      if (word_select == 2'(i))
        source = words[i];
  end

  assign vth_delta    = source[TILE_VTH_DELTA_LSB + DELTA_BITS * delta_select +: DELTA_BITS];
  assign gain_delta   = source[TILE_GAIN_DELTA_LSB + DELTA_BITS * delta_select +: DELTA_BITS];
  assign vth_sum      = {2'b0, source[TILE_VTH_BASE_LSB +: BASE_BITS]} + {{7{vth_delta[4]}}, vth_delta, 2'b0};
  assign gain_sum     = {2'b0, source[TILE_GAIN_BASE_LSB +: BASE_BITS]} + {{7{gain_delta[4]}}, gain_delta, 2'b0};

  always_comb begin
    if (vth_sum[13]) begin
      vth_load = '0;
    end else if (vth_sum[12]) begin
      vth_load = '1;
    end else begin
      vth_load = vth_sum[11:0];
    end
    if (gain_sum[13]) begin
      gain_load = '0;
    end else if (gain_sum[12]) begin
      gain_load = '1;
    end else begin
      gain_load = gain_sum[11:0];
    end
  end

  always_ff @(posedge clk) begin
    if (pop || refresh) begin
      vth  <= vth_load;
      gain <= gain_load;
    end
  end

  // CHECKS
  always_ff @(posedge clk) begin
    if (pop && !line_start) begin
      assert (stored != 2'd0)
        else $error("tile_dec: pop with no tile held");
      assert ((column != 2'd3) || line_done || (stored >= 2'd2))
        else $error("tile_dec: next tile not held at the end of a tile");
    end
  end

endmodule
