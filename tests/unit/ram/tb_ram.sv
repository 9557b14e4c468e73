// Unit testbench of twelve SRAM ports and the March C- engine.
module tb_ram;
  timeunit 1ns;
  timeprecision 1ps;

  import ocmp_pkg::*;

  localparam int NUM_RAMS     = 12;
  localparam int RAM_WORDS    = 1 << RAM_ADDR_BITS;
  localparam int DRAIN_CYCLES = 7;        // drain_done after drain rises
  localparam int HOLD_CYCLES  = 5129;     // drain_done seen to drain low, from the BIST note
  localparam int STUCK_PORT   = 5;
  localparam int STUCK_BIT    = 17;
  localparam int SHORT_PORT   = 9;
  localparam int SHORT_BIT    = 6;        // shorted to SHORT_BIT + 1

  // CLOCK AND RESET
  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #3.6365 clk = ~clk;

  // ROOT GATES
  // Enable registered on the ungated clock, then a latch and an AND, as in
  // the root gates. The reset value of the enable register is a plusarg.
  logic gate_reset_value;
  logic wake_func;
  logic wake_bist;
  logic mem_enable_q;
  logic bist_enable_q;
  logic mem_enable_l;
  logic bist_enable_l;
  logic gclk_mem;
  logic gclk_bist;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mem_enable_q  <= gate_reset_value;
      bist_enable_q <= gate_reset_value;
    end else begin
      mem_enable_q  <= wake_func || wake_bist;
      bist_enable_q <= wake_bist;
    end
  end

  always_latch begin
    if (!clk) begin
      mem_enable_l  = mem_enable_q;
      bist_enable_l = bist_enable_q;
    end
  end

  assign gclk_mem  = clk && mem_enable_l;
  assign gclk_bist = clk && bist_enable_l;

  // DESIGN
  logic                     bist_start;
  logic                     bist_busy;
  logic                     bist_done;
  logic                     bist_pass;
  logic [NUM_RAMS-1:0]      bist_fail;
  logic                     drain;
  logic                     drain_done;
  logic                     bist_clear;

  logic                     bus_en;
  logic                     bus_men;
  logic                     bus_wen;
  logic                     bus_ren;
  logic [RAM_ADDR_BITS-1:0] bus_addr;
  logic                     bus_din_even;
  logic                     bus_din_odd;
  logic                     bus_check;
  logic                     bus_exp_even;
  logic                     bus_exp_odd;
  logic                     bus_fail_clear;
  logic [NUM_RAMS-1:0]      ram_fail;

  logic                     men  [NUM_RAMS];
  logic                     wen  [NUM_RAMS];
  logic                     ren  [NUM_RAMS];
  logic [RAM_ADDR_BITS-1:0] addr [NUM_RAMS];
  logic [RAM_DATA_BITS-1:0] din  [NUM_RAMS];
  logic [RAM_DATA_BITS-1:0] dout [NUM_RAMS];

  mbist #(.NUM_RAMS(NUM_RAMS)) u_mbist (
    .clk             (gclk_bist),
    .rst_n           (rst_n),
    .bist_start      (bist_start),
    .bist_busy       (bist_busy),
    .bist_done       (bist_done),
    .bist_pass       (bist_pass),
    .bist_fail       (bist_fail),
    .wake_bist       (wake_bist),
    .drain           (drain),
    .drain_done      (drain_done),
    .bist_clear      (bist_clear),
    .bist_en         (bus_en),
    .bist_men        (bus_men),
    .bist_wen        (bus_wen),
    .bist_ren        (bus_ren),
    .bist_addr       (bus_addr),
    .bist_din_even   (bus_din_even),
    .bist_din_odd    (bus_din_odd),
    .bist_check      (bus_check),
    .bist_exp_even   (bus_exp_even),
    .bist_exp_odd    (bus_exp_odd),
    .bist_fail_clear (bus_fail_clear),
    .ram_fail        (ram_fail)
  );

  for (genvar i = 0; i < NUM_RAMS; i++) begin : g_port
    ram_port u_port (
      .clk             (gclk_mem),
      .rst_n           (rst_n),
      .men             (men[i]),
      .wen             (wen[i]),
      .ren             (ren[i]),
      .addr            (addr[i]),
      .din             (din[i]),
      .dout            (dout[i]),
      .bist_en         (bus_en),
      .bist_men        (bus_men),
      .bist_wen        (bus_wen),
      .bist_ren        (bus_ren),
      .bist_addr       (bus_addr),
      .bist_din_even   (bus_din_even),
      .bist_din_odd    (bus_din_odd),
        .bist_check      (bus_check),
      .bist_exp_even   (bus_exp_even),
      .bist_exp_odd    (bus_exp_odd),
      .bist_fail_clear (bus_fail_clear),
      .bist_fail       (ram_fail[i])
    );
  end

  // Pin views of the ports, for the checks below.
  logic [NUM_RAMS-1:0] pin_bist_en;
  logic [NUM_RAMS-1:0] pin_bist_men;

  for (genvar i = 0; i < NUM_RAMS; i++) begin : g_pins
    assign pin_bist_en[i]  = g_port[i].u_port.bist_en_q;
    assign pin_bist_men[i] = g_port[i].u_port.bist_men_q;
  end

  // DRAIN MODEL
  int drain_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drain_count <= 0;
    end else if (!drain) begin
      drain_count <= 0;
    end else if (drain_count < DRAIN_CYCLES) begin
      drain_count <= drain_count + 1;
    end
  end

  assign drain_done = drain && drain_count == DRAIN_CYCLES;

  // CYCLE COUNT AND MONITORS
  // Sampled at the ungated clock: each value is the one of the cycle ending.
  int cycle;
  int clear_pulses;
  int drain_done_cycle;
  int drain_low_cycle;
  int errors;

  always @(posedge clk) begin
    if (rst_n && drain_done && drain_done_cycle < 0) begin
      drain_done_cycle = cycle;
    end
    if (rst_n && drain_done_cycle >= 0 && !drain && drain_low_cycle < 0) begin
      drain_low_cycle = cycle;
    end
    if (rst_n && bist_clear) begin
      clear_pulses++;
      if (!drain) begin
        fail("bist_clear without drain");
      end
    end
    cycle++;
  end

  // STATES OF THE ENGINE
  localparam logic [3:0] S_IDLE   = 4'd0;
  localparam logic [3:0] S_DRAIN  = 4'd1;
  localparam logic [3:0] S_PRE    = 4'd2;
  localparam logic [3:0] S_ENABLE = 4'd3;
  localparam logic [3:0] S_RUN    = 4'd4;
  localparam logic [3:0] S_FLUSH  = 4'd7;

  task automatic fail(input string message);
    errors++;
    $display("tb: ERROR at cycle %0d: %s", cycle, message);
  endtask

  // FUNCTIONAL TRAFFIC
  logic [RAM_DATA_BITS-1:0] ref_mem [NUM_RAMS][RAM_WORDS];
  logic [RAM_DATA_BITS-1:0] model_dout [NUM_RAMS];
  logic                     model_known [NUM_RAMS];   // a read has reached the capture register
  logic                     read_1 [NUM_RAMS];
  logic                     read_2 [NUM_RAMS];
  logic [RAM_DATA_BITS-1:0] data_1 [NUM_RAMS];
  logic [RAM_DATA_BITS-1:0] data_2 [NUM_RAMS];

  task automatic idle_ports();
    for (int p = 0; p < NUM_RAMS; p++) begin
      men[p]  = 1'b0;
      wen[p]  = 1'b0;
      ren[p]  = 1'b0;
      addr[p] = '0;
      din[p]  = '0;
    end
  endtask

  function automatic logic [RAM_DATA_BITS-1:0] random_word();
    return {$urandom(), $urandom()};
  endfunction

  // Called at each falling edge: advances the capture model past the rising
  // edge just seen, compares, then drives the request of this cycle.
  task automatic port_cycle(input int p, input int op, input logic [RAM_ADDR_BITS-1:0] a,
                            input logic [RAM_DATA_BITS-1:0] d);
    if (read_2[p]) begin
      model_dout[p] = data_2[p];
      model_known[p] = 1'b1;
    end
    read_2[p] = read_1[p];
    data_2[p] = data_1[p];
    read_1[p] = 1'b0;
    if (model_known[p] && dout[p] !== model_dout[p]) begin
      fail($sformatf("port %0d dout %h, expected %h", p, dout[p], model_dout[p]));
    end

    men[p]  = op != 0;
    wen[p]  = op == 1;
    ren[p]  = op == 2;
    addr[p] = a;
    din[p]  = d;
    if (op == 1) begin
      ref_mem[p][a] = d;
    end else if (op == 2) begin
      read_1[p] = 1'b1;
      data_1[p] = ref_mem[p][a];
    end
  endtask

  task automatic reset_port_model();
    for (int p = 0; p < NUM_RAMS; p++) begin
      model_dout[p] = '0;
      model_known[p] = 1'b0;
      read_1[p] = 1'b0;
      read_2[p] = 1'b0;
    end
  endtask

  // Fills every word of every port, then runs random reads and writes.
  task automatic functional_traffic(input int cycles);
    for (int a = 0; a < RAM_WORDS; a++) begin
      @(negedge clk);
      for (int p = 0; p < NUM_RAMS; p++) begin
        port_cycle(p, 1, RAM_ADDR_BITS'(a), random_word());
      end
    end
    for (int n = 0; n < cycles; n++) begin
      @(negedge clk);
      for (int p = 0; p < NUM_RAMS; p++) begin
        port_cycle(p, int'($urandom_range(2)), RAM_ADDR_BITS'($urandom()), random_word());
      end
    end
    for (int n = 0; n < 3; n++) begin
      @(negedge clk);
      for (int p = 0; p < NUM_RAMS; p++) begin
        port_cycle(p, 0, '0, '0);
      end
    end
  endtask

  // Read latency, exactly two cycles: the word is absent one cycle after the
  // request and present two cycles after it.
  task automatic latency_check();
    logic [RAM_DATA_BITS-1:0] previous;
    logic [RAM_DATA_BITS-1:0] word;

    word = 64'h0123_4567_89ab_cdef;
    @(negedge clk);
    men[0] = 1'b1; wen[0] = 1'b1; ren[0] = 1'b0; addr[0] = 8'h3c; din[0] = word;
    @(negedge clk);
    men[0] = 1'b1; wen[0] = 1'b0; ren[0] = 1'b1; addr[0] = 8'h3c; din[0] = '0;
    previous = dout[0];
    @(negedge clk);
    men[0] = 1'b0; ren[0] = 1'b0;
    if (dout[0] !== previous) begin
      fail("read data one cycle after the request");
    end
    @(negedge clk);
    if (dout[0] !== word) begin
      fail($sformatf("read data two cycles after the request: %h", dout[0]));
    end
    ref_mem[0][8'h3c] = word;
    model_dout[0] = word;
  endtask

  // BIST CONTROL
  task automatic reset_pulse();
    rst_n = 1'b0;
    #(1.7);
    @(negedge clk);
    rst_n = 1'b1;
  endtask

  task automatic start_bist();
    int n;

    // The engine arms only once it has seen bist_start low on its own clock.
    drain_done_cycle = -1;
    drain_low_cycle = -1;
    repeat (4) @(negedge clk);
    bist_start = 1'b1;
    n = 0;
    while (!bist_busy && n < 10) begin
      @(negedge clk);
      n++;
    end
    if (!bist_busy) begin
      fail("BIST did not start");
    end
  endtask

  task automatic wait_idle(input int limit);
    int n;

    n = 0;
    do begin
      @(negedge clk);
      n++;
    end while ((bist_busy || drain) && n < limit);
    if (n >= limit) begin
      fail("BIST did not finish");
    end
    @(negedge clk);
  endtask

  task automatic wait_state(input logic [3:0] state, input int skip);
    while (u_mbist.state != state) begin
      @(negedge clk);
    end
    repeat (skip) @(negedge clk);
  endtask

  task automatic check_result(input logic done, input logic pass, input logic [NUM_RAMS-1:0] failing);
    if (bist_done !== done || bist_pass !== pass || bist_fail !== failing) begin
      fail($sformatf("result done %b pass %b fail %b, expected %b %b %b",
                     bist_done, bist_pass, bist_fail, done, pass, failing));
    end
    if (drain || bist_busy || (|pin_bist_en) || (|pin_bist_men)) begin
      fail("BIST left the ports enabled or the core drained");
    end
  endtask

  task automatic full_run(input logic pass, input logic [NUM_RAMS-1:0] failing);
    int clears;

    clears = clear_pulses;
    start_bist();
    wait_idle(6000);
    check_result(1'b1, pass, failing);
    if (clear_pulses != clears + 1) begin
      fail($sformatf("%0d bist_clear pulses", clear_pulses - clears));
    end
    if (drain_low_cycle - drain_done_cycle != HOLD_CYCLES) begin
      fail($sformatf("drain held %0d cycles after drain_done", drain_low_cycle - drain_done_cycle));
    end
    $display("tb: BIST done=%b pass=%b fail=%b, drain held %0d cycles after drain_done (%0d to %0d)",
             bist_done, bist_pass, bist_fail, drain_low_cycle - drain_done_cycle, drain_done_cycle, drain_low_cycle);
    @(negedge clk);
    bist_start = 1'b0;
    repeat (3) @(negedge clk);
  endtask

  // An early stop at a chosen point: no result, one bist_clear, ports idle.
  task automatic stop_at(input logic [3:0] state, input int skip);
    int clears;

    clears = clear_pulses;
    start_bist();
    wait_state(state, skip);
    bist_start = 1'b0;
    wait_idle(100);
    check_result(1'b0, 1'b0, '0);
    if (clear_pulses != clears + 1) begin
      fail($sformatf("early stop in state %0d gave %0d bist_clear pulses", state, clear_pulses - clears));
    end
  endtask

  // TESTS
  string test;

  initial begin
    logic x_probe;

    errors = 0;
    cycle = 0;
    clear_pulses = 0;
    drain_done_cycle = -1;
    drain_low_cycle = -1;
    bist_start = 1'b0;
    wake_func = 1'b1;
    idle_ports();
    reset_port_model();
    if (!$value$plusargs("test=%s", test)) begin
      test = "func";
    end
    if (!$value$plusargs("gate_reset=%b", gate_reset_value)) begin
      gate_reset_value = 1'b1;
    end

    #(10.3);
    reset_pulse();

    case (test)
      // Requests from the first cycle after reset, the two-cycle latency,
      // and again after a BIST run has overwritten every word.
      "func": begin
        functional_traffic(2000);
        latency_check();
        wake_func = 1'b0;
        full_run(1'b1, '0);
        wake_func = 1'b1;
        reset_port_model();
        for (int p = 0; p < NUM_RAMS; p++) begin
          model_dout[p] = dout[p];
          model_known[p] = 1'b1;
        end
        functional_traffic(500);
      end

      "bist_pass": begin
        wake_func = 1'b0;
        full_run(1'b1, '0);
        full_run(1'b1, '0);
      end

      // A read bit stuck at 0 in one macro, then a clean run that must clear it.
      "bist_stuck": begin
        wake_func = 1'b0;
        force g_port[STUCK_PORT].u_port.ram_dout[STUCK_BIT] = 1'b0;
        full_run(1'b0, NUM_RAMS'(1) << STUCK_PORT);
        release g_port[STUCK_PORT].u_port.ram_dout[STUCK_BIT];
        full_run(1'b1, '0);
      end

      // A bit that fails only in the last read of the March, which the
      // engine must still wait for before it takes the result.
      "bist_last": begin
        wake_func = 1'b0;
        start_bist();
        wait_state(S_FLUSH, 0);
        force g_port[STUCK_PORT].u_port.ram_dout[STUCK_BIT] = 1'b1;
        @(negedge clk);
        release g_port[STUCK_PORT].u_port.ram_dout[STUCK_BIT];
        wait_idle(100);
        check_result(1'b1, 1'b0, NUM_RAMS'(1) << STUCK_PORT);
        @(negedge clk);
        bist_start = 1'b0;
        repeat (3) @(negedge clk);
      end

      // Two neighbouring data bits shorted as a wired AND on the write path.
      // The all-zero background writes equal values to both and must pass,
      // the alternating one must fail.
      "bist_short": begin
        wake_func = 1'b0;
        force g_port[SHORT_PORT].u_port.bist_din[SHORT_BIT] =
          g_port[SHORT_PORT].u_port.bist_din_even_q & g_port[SHORT_PORT].u_port.bist_din_odd_q;
        force g_port[SHORT_PORT].u_port.bist_din[SHORT_BIT + 1] =
          g_port[SHORT_PORT].u_port.bist_din_even_q & g_port[SHORT_PORT].u_port.bist_din_odd_q;
        start_bist();
        while (!(u_mbist.state == S_RUN && u_mbist.background)) begin
          @(negedge clk);
        end
        repeat (100) @(negedge clk);
        if (ram_fail !== '0) begin
          fail($sformatf("all-zero background failed ports %b", ram_fail));
        end else begin
          $display("tb: all-zero background passed with the short");
        end
        wait_idle(6000);
        check_result(1'b1, 1'b0, NUM_RAMS'(1) << SHORT_PORT);
        $display("tb: alternating background fail=%b", bist_fail);
        @(negedge clk);
        bist_start = 1'b0;
        release g_port[SHORT_PORT].u_port.bist_din[SHORT_BIT];
        release g_port[SHORT_PORT].u_port.bist_din[SHORT_BIT + 1];
        repeat (3) @(negedge clk);
      end

      // bist_start falls while draining, around the enable edge and in the
      // March. A start that rises again during the stop runs once the stop
      // has finished.
      "early_stop": begin
        wake_func = 1'b0;
        stop_at(S_DRAIN, 2);
        stop_at(S_PRE, 0);
        stop_at(S_ENABLE, 0);
        stop_at(S_RUN, 0);
        stop_at(S_RUN, 1);
        stop_at(S_RUN, 3000);
        start_bist();
        wait_state(S_RUN, 700);
        bist_start = 1'b0;
        @(negedge clk);
        bist_start = 1'b1;
        wait_state(S_IDLE, 0);
        wait_state(S_RUN, 0);
        wait_idle(6000);
        check_result(1'b1, 1'b1, '0);
        @(negedge clk);
        bist_start = 1'b0;
        repeat (3) @(negedge clk);
      end

      // Core reset in the March, at an arbitrary point of the cycle. No
      // restart while bist_start stays high, a full run after it toggles.
      "reset_march": begin
        wake_func = 1'b0;
        start_bist();
        wait_state(S_RUN, 1234);
        #(2.1);
        rst_n = 1'b0;
        #(0.5);
        if ((|pin_bist_en) || (|pin_bist_men) || drain || bist_busy) begin
          fail("reset left the BIST enabled");
        end
        repeat (3) @(negedge clk);
        rst_n = 1'b1;
        repeat (20) @(negedge clk);
        check_result(1'b0, 1'b0, '0);
        bist_start = 1'b0;
        repeat (3) @(negedge clk);
        full_run(1'b1, '0);
      end

      // Negative tests: each must end on the named assertion in ram_port.
      "neg_edge": begin
        wake_func = 1'b0;
        start_bist();
        while (!(bus_en && !pin_bist_en[3])) begin
          @(negedge clk);
        end
        men[3] = 1'b1;
        ren[3] = 1'b1;
        @(negedge clk);
        idle_ports();
        repeat (5) @(negedge clk);
      end

      "neg_func": begin
        wake_func = 1'b0;
        start_bist();
        wait_state(S_RUN, 300);
        men[7] = 1'b1;
        wen[7] = 1'b1;
        @(negedge clk);
        idle_ports();
        repeat (5) @(negedge clk);
      end

      // Needs four-state simulation: a two-state run cannot hold X.
      "neg_x": begin
        x_probe = 1'bx;
        if (!$isunknown(x_probe)) begin
          $fatal(1, "tb: neg_x needs a four-state simulator");
        end
        repeat (3) @(negedge clk);
        men[2] = 1'bx;
        repeat (3) @(negedge clk);
        idle_ports();
      end

      default: begin
        $fatal(1, "tb: unknown test %s", test);
      end
    endcase

    if (errors != 0) begin
      $fatal(1, "tb: %s FAILED with %0d errors", test, errors);
    end
    if (test.substr(0, 3) == "neg_") begin
      $display("tb: %s reached its end", test);
    end else begin
      $display("tb: %s PASSED at cycle %0d", test, cycle);
    end
    $finish;
  end

  initial begin
    #(300us);
    $fatal(1, "tb: timeout");
  end

endmodule
