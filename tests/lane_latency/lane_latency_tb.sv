module lane_latency_tb;

  timeunit 1ns;
  timeprecision 1ps;

`ifdef LANE_ENGINES
  localparam int ENGINES = `LANE_ENGINES;
`else
  localparam int ENGINES = 4;
`endif
  // an engine decodes one sample a cycle and a beat brings four, so the
  // lane counts min(ENGINES, 4) events a cycle while its window is open
  localparam int RATE = ENGINES < 4 ? ENGINES : 4;
  localparam int BEATS = 3840;
  localparam int WINDOW = 3200;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic [23:0] smp_data = '0;
  logic smp_valid = 1'b0;
  logic smp_ready;
  logic [111:0] cfg_ref;
  logic cap_clear = 1'b0;
  logic cap_enable = 1'b0;
  logic cap_idle;
  logic rd_valid;
  logic [67:0] rd_data;
  logic [3:0] scan_out;

  logic [23:0] beats [0:BEATS-1];
  logic [7:0] refs [0:15];
  int limit = 6;
  longint cycle = 0;

  mlse_lane #(.NUM_ENGINES(ENGINES)) dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .smp_data      (smp_data),
    .smp_valid     (smp_valid),
    .smp_ready     (smp_ready),
    .cfg_ref       (cfg_ref),
    .cfg_bin_shift (3'd1),
    .cap_clear     (cap_clear),
    .cap_enable    (cap_enable),
    .cap_stop      (1'b0),
    .cap_idle      (cap_idle),
    .rd_req        (1'b0),
    .rd_addr       (7'd0),
    .rd_valid      (rd_valid),
    .rd_data       (rd_data),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (4'd0),
    .scan_out      (scan_out)
  );

  always #0.625 clk = ~clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // exits into the histogram and writes of each engine, matched in order
  longint worst [ENGINES];
  longint exits [ENGINES];
  longint writes [ENGINES];
  longint matched [ENGINES];
  int unmatched [ENGINES];

  for (genvar engine = 0; engine < ENGINES; engine++) begin : g_probe
    longint pending [$];
    wire exit_event = dut.g_engine[engine].u_engine.exit_valid
                   && dut.g_engine[engine].u_engine.exit_counted;
    wire write_event = dut.g_engine[engine].u_engine.u_histogram.write_update;

    initial begin
      worst[engine] = 0;
      exits[engine] = 0;
      writes[engine] = 0;
      matched[engine] = 0;
      unmatched[engine] = 0;
    end

    always @(posedge clk) begin
      if (exit_event) begin
        pending.push_back(cycle);
        exits[engine] += 1;
      end
      if (write_event) begin
        writes[engine] += 1;
        if (pending.size() == 0) begin
          unmatched[engine] += 1;
        end else begin
          longint taken;
          taken = pending.pop_front();
          matched[engine] += 1;
          if (cycle - taken > worst[engine]) begin
            worst[engine] = cycle - taken;
          end
        end
      end
    end
  end

  initial begin
    int failed;
    longint total_exits;
    longint total_writes;
    longint total_unmatched;
    longint total_matched;
    longint latency;
    void'($value$plusargs("limit=%d", limit));
    $readmemh("tests/cases/noisy0/beats.hex", beats);
    $readmemh("tests/cases/noisy0/refs.hex", refs);
    for (int pair = 0; pair < 16; pair++) begin
      cfg_ref[7 * pair +: 7] = refs[pair][6:0];
    end

    repeat (4) @(posedge clk);
    rst_n <= 1'b1;

    fork
      begin
        for (int beat = 0; beat < BEATS; beat++) begin
          smp_data <= beats[beat];
          smp_valid <= 1'b1;
          @(posedge clk);
          while (!smp_ready) @(posedge clk);
        end
        smp_valid <= 1'b0;
      end
      begin
        repeat (40) @(posedge clk);
        cap_clear <= 1'b1;
        @(posedge clk);
        cap_clear <= 1'b0;
        @(posedge clk);
        while (!cap_idle) @(posedge clk);
        cap_enable <= 1'b1;
        repeat (WINDOW) @(posedge clk);
        cap_enable <= 1'b0;
        repeat (2) @(posedge clk);
        while (!cap_idle) @(posedge clk);
      end
    join
    repeat (200) @(posedge clk);

    failed = 0;
    total_exits = 0;
    total_writes = 0;
    total_unmatched = 0;
    total_matched = 0;
    latency = 0;
    for (int engine = 0; engine < ENGINES; engine++) begin
      total_exits += exits[engine];
      total_writes += writes[engine];
      total_unmatched += unmatched[engine];
      total_matched += matched[engine];
      if (worst[engine] > latency) begin
        latency = worst[engine];
      end
    end
    $display("engines %0d exits %0d writes %0d unmatched %0d", ENGINES, total_exits, total_writes,
             total_unmatched);
    if (total_matched > 0) begin
      $display("FIGURE update_latency_max %0d", latency);
    end
    if (total_exits != WINDOW * RATE || total_exits != total_writes || total_unmatched != 0) begin
      $display("FAIL counts: every counted exit needs one write");
      failed++;
    end else begin
      $display("pass counts");
    end
    if (total_matched == 0) begin
      $display("FAIL latency: no exit was matched to a write, so none was measured");
      failed++;
    end else if (latency > limit) begin
      $display("FAIL latency %0d cycles over the limit of %0d", latency, limit);
      failed++;
    end else begin
      $display("pass latency %0d cycles, limit %0d", latency, limit);
    end
    $display("%0d passed, %0d failed", 2 - failed, failed);
    $finish;
  end

  initial begin
    #100000;
    $display("FAIL watchdog");
    $display("0 passed, 1 failed");
    $finish;
  end

endmodule
