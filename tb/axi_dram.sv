`timescale 1ns/1ps

module axi_dram #(
  parameter logic [31:0] BASE  = 32'h3A5C_0000,   // first byte of the modelled window
  parameter int          BEATS = 4096             // 16-byte beats in the window
) (
  input  logic         clk,
  input  logic         rst_n,

  input  logic [3:0]   awid,
  input  logic [31:0]  awaddr,
  input  logic [7:0]   awlen,
  input  logic         awvalid,
  output logic         awready,
  input  logic [127:0] wdata,
  input  logic         wvalid,
  output logic         wready,
  output logic [3:0]   bid,
  output logic [1:0]   bresp,
  output logic         bvalid,
  input  logic         bready,

  input  logic [3:0]   arid,
  input  logic [31:0]  araddr,
  input  logic [7:0]   arlen,
  input  logic         arvalid,
  output logic         arready,
  output logic [3:0]   rid,
  output logic [127:0] rdata,
  output logic [1:0]   rresp,
  output logic         rlast,
  output logic         rvalid,
  input  logic         rready
);

  typedef struct packed {
    logic [3:0]  id;
    logic [12:0] index;   // first beat in the window
    logic [7:0]  len;
    logic [7:0]  beat;    // beats moved so far
    logic [31:0] due;     // cycle from which the response may start
    logic        error;   // answer SLVERR
  } burst_t;

  // TIMING KNOBS
  int read_latency_min  = 8;
  int read_latency_max  = 32;
  int prefetch_delay    = 0;    // added to reads of ID 0
  int write_latency_min = 2;
  int write_latency_max = 16;
  int ar_ready_percent  = 90;
  int aw_ready_percent  = 90;
  int w_ready_percent   = 90;
  int r_valid_percent   = 95;
  int b_valid_percent   = 90;
  int max_reads         = 8;
  int max_writes        = 8;
  bit interleave        = 1;    // read beats of different IDs may interleave
  bit aw_waits_for_w    = 0;    // AWREADY only while WVALID is seen
  int slow_first        = -1;   // reads that touch beats slow_first to slow_last
  int slow_last         = -1;
  int slow_delay        = 0;    // wait this much longer
  int held_index        = -1;   // a read burst from this beat waits until this is -1 again
  int read_errors       = 0;    // this many read bursts to come answer SLVERR
  int write_errors      = 0;    // this many write bursts to come answer SLVERR

  // STATE
  logic [127:0] mem [0:BEATS-1];
  int unsigned  issued  [0:BEATS-1];   // write bursts accepted over each beat
  int unsigned  written [0:BEATS-1];   // write responses given over each beat
  int unsigned  fetched [0:BEATS-1];   // read bursts accepted over each beat
  int unsigned  returned [0:BEATS-1];  // cycle in which each beat was last read out
  burst_t       reads[$];
  burst_t       writes[$];
  logic [127:0] wbuffer[$];
  int           current = -1;          // read burst on the R channel
  int           answering = -1;        // write burst on the B channel
  int unsigned  cycle = 0;
  int unsigned  events = 0;            // counts every AW and B handshake
  int unsigned  read_count [0:15];
  int unsigned  write_count [0:15];
  int unsigned  read_beats [0:15];
  int unsigned  beats_written = 0;
  int           peak_reads = 0;       // most read bursts outstanding at once
  int           errors = 0;
  bit           armed  = 0;    // set when the first reset is applied
  logic [31:0]  random_state = 32'h1234_5678;

  initial begin
    for (int i = 0; i < BEATS; i++) begin
      issued[i]   = 0;
      written[i]  = 0;
      fetched[i]  = 0;
      returned[i] = 0;
    end
    for (int i = 0; i < 16; i++) begin
      read_count[i]  = 0;
      write_count[i] = 0;
      read_beats[i]  = 0;
    end
  end

  function automatic logic [31:0] next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic bit chance(int percent);
    return (next_random() % 100) < percent;
  endfunction

  function automatic int between(int low, int high);
    if (high <= low) return low;
    return low + int'(next_random() % (high - low + 1));
  endfunction

  function automatic void fail(string text);
    if (!armed) return;
    errors++;
    $display("ERROR dram cycle %0d: %s", cycle, text);
  endfunction

  function automatic logic [12:0] window_index(logic [31:0] address, logic [7:0] len, string what);
    logic [31:0] offset;
    offset = address - BASE;
    if (address < BASE || (offset >> 4) + len >= BEATS) begin
      fail($sformatf("%s burst at %h, length %0d, outside the modelled window", what, address, len + 1));
      return 13'h1FFF;
    end
    return offset[16:4];
  endfunction

  function automatic bit overlap(burst_t a, burst_t b);
    return !(a.index + a.len < b.index || b.index + b.len < a.index);
  endfunction

  // Restore a beat of the window, for the testbench after a lost write-back.
  function automatic void poke(int index, logic [127:0] value);
    mem[index] = value;
  endfunction

  // READ AND WRITE CHANNELS
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reads.delete();
      writes.delete();
      wbuffer.delete();
      current   = -1;
      answering = -1;
      arready <= 1'b0;
      awready <= 1'b0;
      wready  <= 1'b0;
      rvalid  <= 1'b0;
      rid     <= '0;
      rdata   <= '0;
      rresp   <= '0;
      rlast   <= 1'b0;
      bvalid  <= 1'b0;
      bid     <= '0;
      bresp   <= '0;
    end else begin
      burst_t burst;
      int     candidates[$];
      bit     taken [0:15];
      cycle++;
      candidates.delete();

      // requests
      if (arvalid && arready) begin
        burst.id    = arid;
        burst.index = window_index(araddr, arlen, "read");
        burst.len   = arlen;
        burst.beat  = 0;
        burst.due   = cycle + between(read_latency_min, read_latency_max) + (arid == 4'd0 ? prefetch_delay : 0);
        if (int'(burst.index) <= slow_last && int'(burst.index) + int'(arlen) >= slow_first) burst.due += slow_delay;
        burst.error = read_errors > 0;
        if (read_errors > 0) read_errors--;
        foreach (writes[i])
          if (overlap(burst, writes[i]))
            fail($sformatf("read ID %0d at beat %0d while a write of beat %0d (ID %0d) is in flight",
                           arid, burst.index, writes[i].index, writes[i].id));
        if (burst.index != 13'h1FFF) begin
          for (int k = 0; k <= int'(arlen); k++) fetched[burst.index + k]++;
          reads.push_back(burst);
          if (reads.size() > peak_reads) peak_reads = reads.size();
        end
        read_count[arid]++;
      end

      if (awvalid && awready) begin
        burst.id    = awid;
        burst.index = window_index(awaddr, awlen, "write");
        burst.len   = awlen;
        burst.beat  = 0;
        burst.due   = '1;
        burst.error = write_errors > 0;
        if (write_errors > 0) write_errors--;
        foreach (reads[i])
          if (overlap(burst, reads[i]))
            fail($sformatf("write ID %0d at beat %0d while a read of beat %0d (ID %0d) is in flight",
                           awid, burst.index, reads[i].index, reads[i].id));
        foreach (writes[i])
          if (overlap(burst, writes[i]))
            fail($sformatf("write ID %0d at beat %0d while another write of beat %0d is in flight",
                           awid, burst.index, writes[i].index));
        if (burst.index != 13'h1FFF) begin
          for (int k = 0; k <= int'(awlen); k++) issued[burst.index + k]++;
          writes.push_back(burst);
        end
        write_count[awid]++;
        events++;
      end

      if (wvalid && wready) wbuffer.push_back(wdata);

      // write data lands beat by beat, in the order of the addresses
      foreach (writes[i]) begin
        while (wbuffer.size() > 0 && writes[i].beat <= writes[i].len) begin
          mem[writes[i].index + writes[i].beat] = wbuffer.pop_front();
          beats_written++;
          burst = writes[i];
          burst.beat = burst.beat + 1;
          if (burst.beat > burst.len) burst.due = cycle + between(write_latency_min, write_latency_max);
          writes[i] = burst;
        end
      end

      // read beat taken
      if (rvalid && rready) begin
        burst = reads[current];
        returned[burst.index + burst.beat] = cycle;
        read_beats[burst.id]++;
        burst.beat = burst.beat + 1;
        if (burst.beat > burst.len) begin
          reads.delete(current);
          current = -1;
        end else begin
          reads[current] = burst;
          if (interleave) current = -1;
        end
      end

      // write response taken
      if (bvalid && bready) begin
        burst = writes[answering];
        for (int k = 0; k <= int'(burst.len); k++) written[burst.index + k]++;
        writes.delete(answering);
        answering = -1;
        events++;
      end

      // next read beat: the oldest burst of each ID may go, in any order between IDs
      if (!(rvalid && !rready)) begin
        rvalid <= 1'b0;
        if (current < 0) begin
          foreach (taken[i]) taken[i] = 0;
          foreach (reads[i]) begin
            if (!taken[reads[i].id]) begin
              taken[reads[i].id] = 1;
              if (reads[i].due <= cycle && !(reads[i].beat == 0 && int'(reads[i].index) == held_index))
                candidates.push_back(i);
            end
          end
          if (candidates.size() > 0) current = candidates[next_random() % candidates.size()];
        end
        if (current >= 0 && chance(r_valid_percent)) begin
          burst = reads[current];
          rvalid <= 1'b1;
          rid    <= burst.id;
          rdata  <= mem[burst.index + burst.beat];
          rresp  <= burst.error ? 2'b10 : 2'b00;
          rlast  <= burst.beat == burst.len;
        end else if (current >= 0 && interleave && reads[current].beat > 0) begin
          current = -1;
        end else if (current >= 0 && reads[current].beat == 0) begin
          current = -1;
        end
      end

      // next write response, in order within an ID
      if (!(bvalid && !bready)) begin
        bvalid <= 1'b0;
        candidates.delete();
        foreach (taken[i]) taken[i] = 0;
        foreach (writes[i]) begin
          if (!taken[writes[i].id]) begin
            taken[writes[i].id] = 1;
            if (writes[i].beat > writes[i].len && writes[i].due <= cycle) candidates.push_back(i);
          end
        end
        if (candidates.size() > 0 && chance(b_valid_percent)) begin
          answering = candidates[next_random() % candidates.size()];
          bvalid <= 1'b1;
          bid    <= writes[answering].id;
          bresp  <= writes[answering].error ? 2'b10 : 2'b00;
        end
      end

      // ready
      arready <= reads.size() < max_reads && chance(ar_ready_percent);
      awready <= writes.size() < max_writes && chance(aw_ready_percent) && (!aw_waits_for_w || wvalid);
      wready  <= wbuffer.size() < 64 && chance(w_ready_percent);
    end
  end

endmodule
