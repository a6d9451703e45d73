module mlse_monitor (
  input  logic         clk,
  input  logic         rst_n,

  input  logic [191:0] lane_data,
  input  logic [7:0]   lane_valid,
  output logic [7:0]   lane_ready,

  input  logic         s_axi_aclk,
  input  logic         s_axi_aresetn,
  input  logic [15:0]  s_axi_awaddr,
  input  logic         s_axi_awvalid,
  output logic         s_axi_awready,
  input  logic [31:0]  s_axi_wdata,
  input  logic [3:0]   s_axi_wstrb,
  input  logic         s_axi_wvalid,
  output logic         s_axi_wready,
  output logic [1:0]   s_axi_bresp,
  output logic         s_axi_bvalid,
  input  logic         s_axi_bready,
  input  logic [15:0]  s_axi_araddr,
  input  logic         s_axi_arvalid,
  output logic         s_axi_arready,
  output logic [31:0]  s_axi_rdata,
  output logic [1:0]   s_axi_rresp,
  output logic         s_axi_rvalid,
  input  logic         s_axi_rready,
  output logic         irq,

  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [35:0]  scan_in,
  output logic [35:0]  scan_out
);

  logic              core_rst_n;
  logic [7:0]        lane_ready_raw;
  logic              axi_rst_n;

  logic              register_write;
  logic [15:0]       write_address;
  logic [31:0]       write_data;
  logic [3:0]        write_strobe;
  logic              register_write_hit;
  logic [15:0]       read_address;
  logic              register_read_hit;
  logic [31:0]       register_read_data;

  logic [7:0][111:0] cfg_ref;
  logic [7:0][2:0]   cfg_bin_shift;
  logic [7:0][4:0]   cfg_threshold;
  logic [7:0][31:0]  cfg_dwell;

  logic              axi_running;
  logic [7:0]        start_pulse;
  logic [7:0]        stop_pulse;
  logic [7:0]        start_lanes;
  logic [7:0]        stop_lanes;
  logic              core_active;
  logic              command_refused;

  logic [7:0]        lane_busy;
  logic [7:0]        lane_queued;
  logic [7:0]        lane_done;
  logic [7:0]        lane_done_to_axi;
  logic [7:0]        lane_incomplete;
  logic [7:0][4:0]   lane_threshold;
  logic [7:0]        readout_grant;
  logic [7:0]        readout_finish;
  logic [7:0]        raw_hold;

  logic [7:0]        cap_clear;
  logic [7:0]        cap_enable;
  logic [7:0]        cap_stop;
  logic [7:0]        cap_idle;
  logic [7:0]        rd_req;
  logic [6:0]        rd_addr;
  logic [7:0]        rd_valid;
  logic [7:0][67:0]  rd_data;

  logic [3:0]        lane_rst_n;
  logic [7:0]        lane_rd_req;
  logic [3:0][6:0]   lane_rd_addr;
  logic [7:0]        column_valid;
  logic [3:0][67:0]  column_data;

  logic              result_write;
  logic [2:0]        result_lane;
  logic [3:0]        result_pattern;
  logic [3:0]        result_bin;
  logic              result_empty;
  logic [31:0]       result_count;
  logic [31:0]       result_word;

  logic              raw_request;
  logic              raw_pending;
  logic              raw_ack;
  logic              raw_error;
  logic [31:0]       raw_data;

  // resets
  mlse_reset_sync u_core_reset_sync (
    .clk         (clk),
    .async_rst_n (rst_n),
    .test_mode   (test_mode),
    .sync_rst_n  (core_rst_n)
  );

  mlse_reset_sync u_axi_reset_sync (
    .clk         (s_axi_aclk),
    .async_rst_n (s_axi_aresetn),
    .test_mode   (test_mode),
    .sync_rst_n  (axi_rst_n)
  );

  // axi domain
  mlse_axi_slave u_axi_slave (
    .clk                (s_axi_aclk),
    .axi_rst_n          (axi_rst_n),
    .s_axi_awaddr       (s_axi_awaddr),
    .s_axi_awvalid      (s_axi_awvalid),
    .s_axi_awready      (s_axi_awready),
    .s_axi_wdata        (s_axi_wdata),
    .s_axi_wstrb        (s_axi_wstrb),
    .s_axi_wvalid       (s_axi_wvalid),
    .s_axi_wready       (s_axi_wready),
    .s_axi_bresp        (s_axi_bresp),
    .s_axi_bvalid       (s_axi_bvalid),
    .s_axi_bready       (s_axi_bready),
    .s_axi_araddr       (s_axi_araddr),
    .s_axi_arvalid      (s_axi_arvalid),
    .s_axi_arready      (s_axi_arready),
    .s_axi_rdata        (s_axi_rdata),
    .s_axi_rresp        (s_axi_rresp),
    .s_axi_rvalid       (s_axi_rvalid),
    .s_axi_rready       (s_axi_rready),
    .register_write     (register_write),
    .write_address      (write_address),
    .write_data         (write_data),
    .write_strobe       (write_strobe),
    .register_write_hit (register_write_hit),
    .read_address       (read_address),
    .register_read_hit  (register_read_hit),
    .register_read_data (register_read_data),
    .axi_running        (axi_running),
    .start_pulse        (start_pulse),
    .stop_pulse         (stop_pulse),
    .core_active        (core_active),
    .command_refused    (command_refused),
    .lane_busy          (lane_busy),
    .lane_done          (lane_done),
    .lane_incomplete    (lane_incomplete),
    .result_word        (result_word),
    .raw_request        (raw_request),
    .raw_pending        (raw_pending),
    .raw_ack            (raw_ack),
    .raw_error          (raw_error),
    .raw_data           (raw_data)
  );

  mlse_register_file u_register_file (
    .clk           (s_axi_aclk),
    .axi_rst_n     (axi_rst_n),
    .scan_en       (scan_en),
    .write_enable  (register_write),
    .write_address (write_address),
    .write_data    (write_data),
    .write_strobe  (write_strobe),
    .write_hit     (register_write_hit),
    .read_address  (read_address),
    .read_hit      (register_read_hit),
    .read_data     (register_read_data),
    .lane_done     (lane_done_to_axi),
    .cfg_ref       (cfg_ref),
    .cfg_bin_shift (cfg_bin_shift),
    .cfg_threshold (cfg_threshold),
    .cfg_dwell     (cfg_dwell),
    .irq           (irq)
  );

  // core domain control
  mlse_command_receiver u_command_receiver (
    .clk             (clk),
    .core_rst_n      (core_rst_n),
    .axi_running     (axi_running),
    .start_pulse     (start_pulse),
    .stop_pulse      (stop_pulse),
    .lane_busy       (lane_busy),
    .start_lanes     (start_lanes),
    .stop_lanes      (stop_lanes),
    .core_active     (core_active),
    .command_refused (command_refused)
  );

  for (genvar lane = 0; lane < 8; lane++) begin : gen_scheduler
    mlse_capture_scheduler u_scheduler (
      .clk            (clk),
      .core_rst_n     (core_rst_n),
      .scan_en        (scan_en),
      .start          (start_lanes[lane]),
      .stop           (stop_lanes[lane]),
      .dwell          (cfg_dwell[lane]),
      .threshold      (cfg_threshold[lane]),
      .raw_hold       (raw_hold[lane]),
      .readout_grant  (readout_grant[lane]),
      .readout_finish (readout_finish[lane]),
      .cap_idle       (cap_idle[lane]),
      .cap_clear      (cap_clear[lane]),
      .cap_enable     (cap_enable[lane]),
      .cap_stop       (cap_stop[lane]),
      .busy           (lane_busy[lane]),
      .queued         (lane_queued[lane]),
      .done           (lane_done[lane]),
      .done_to_axi    (lane_done_to_axi[lane]),
      .incomplete     (lane_incomplete[lane]),
      .threshold_copy (lane_threshold[lane])
    );
  end

  mlse_readout_engine u_readout_engine (
    .clk            (clk),
    .core_rst_n     (core_rst_n),
    .lane_queued    (lane_queued),
    .lane_busy      (lane_busy),
    .lane_starting  (start_lanes),
    .lane_threshold (lane_threshold),
    .readout_grant  (readout_grant),
    .readout_finish (readout_finish),
    .raw_hold       (raw_hold),
    .rd_req         (rd_req),
    .rd_addr        (rd_addr),
    .column_valid   (column_valid),
    .column_data    (column_data),
    .result_write   (result_write),
    .result_lane    (result_lane),
    .result_pattern (result_pattern),
    .result_bin     (result_bin),
    .result_empty   (result_empty),
    .result_count   (result_count),
    .raw_request    (raw_request),
    .raw_address    (read_address[13:2]),
    .raw_pending    (raw_pending),
    .raw_ack        (raw_ack),
    .raw_error      (raw_error),
    .raw_data       (raw_data)
  );

  // result store reset stage
  // a register beside the result store carries the core reset into its 128
  // entries, so that the broadcast to their enables and data starts in the
  // band and not at the synchronizer in the middle channel. the store enters
  // and leaves reset one core edge after the rest of the core logic. the
  // readout engine writes no result on the first edge after release, because
  // its write register was held at 0 through the reset.
  logic store_rst_n;

  (* keep *)
  always_ff @(posedge clk) begin
    store_rst_n <= core_rst_n;
  end

  always_ff @(posedge clk) begin
    store_reset_write: assert (!core_rst_n || store_rst_n || !result_write);
  end

  mlse_result_store u_result_store (
    .clk           (clk),
    .core_rst_n    (store_rst_n),
    .scan_en       (scan_en),
    .write_enable  (result_write),
    .write_lane    (result_lane),
    .write_pattern (result_pattern),
    .write_bin     (result_bin),
    .write_empty   (result_empty),
    .write_count   (result_count),
    .read_select   ({read_address[10:8], read_address[6:2]}),
    .read_word     (result_word)
  );

  // column stages
  // registers beside each column's west pins carry the core reset, the read
  // request and the returned words, so that no path to or from the far
  // columns has to fit a partition's port budget. the partitions enter reset
  // with the top's core logic and leave it one cycle after.
  for (genvar column = 0; column < 4; column++) begin : gen_column
    logic        reset_n;
    logic [1:0]  request;
    logic [6:0]  address;
    logic [1:0]  valid;
    logic [67:0] word;

    // equal in every column, held apart by the keep attribute
    (* keep *)
    always_ff @(posedge clk) begin
      reset_n <= core_rst_n;
      address <= rd_addr;
    end

    always_ff @(posedge clk) begin
      request <= rd_req[2 * column +: 2];
    end

    // the readout engine raises one request a cycle at most, so the two
    // lanes of a column never return together and their words can be ored
    always_ff @(posedge clk) begin
      valid <= rd_valid[2 * column +: 2];
      word <= (rd_data[2 * column] & {68{rd_valid[2 * column]}}) | (rd_data[2 * column + 1] & {68{rd_valid[2 * column + 1]}});
    end

    // the synchronizer's output also reaches the pin directly, so that the
    // partitions enter reset as soon as it falls, at power-up before any
    // clock edge, and leave it with the register. in test mode the pin
    // passes through, as it does in the synchronizer.
    assign lane_rst_n[column] = test_mode ? core_rst_n : reset_n & core_rst_n;

    // the constraints give the direct path two cycles, since a rise reaches
    // the pin only when the register rises one cycle later
    always_ff @(posedge clk) begin
      if (!test_mode) begin
        reset_rise_held: assert (!core_rst_n || reset_n || !lane_rst_n[column]);
      end
    end
    assign lane_rd_req[2 * column +: 2] = request;
    assign lane_rd_addr[column] = address;
    assign column_valid[2 * column +: 2] = valid;
    assign column_data[column] = word;
  end

  // the mask stays on the synchronizer's output, which falls with rst_n,
  // because a partition's ready falls only two edges later.
  assign lane_ready = lane_ready_raw & {8{core_rst_n}};

  // lane partitions
  mlse_lane u_lane0 (
    .clk           (clk),
    .rst_n         (lane_rst_n[0]),
    .smp_data      (lane_data[23:0]),
    .smp_valid     (lane_valid[0]),
    .smp_ready     (lane_ready_raw[0]),
    .cfg_ref       (cfg_ref[0]),
    .cfg_bin_shift (cfg_bin_shift[0]),
    .cap_clear     (cap_clear[0]),
    .cap_enable    (cap_enable[0]),
    .cap_stop      (cap_stop[0]),
    .cap_idle      (cap_idle[0]),
    .rd_req        (lane_rd_req[0]),
    .rd_addr       (lane_rd_addr[0]),
    .rd_valid      (rd_valid[0]),
    .rd_data       (rd_data[0]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[7:4]),
    .scan_out      (scan_out[7:4])
  );

  mlse_lane u_lane1 (
    .clk           (clk),
    .rst_n         (lane_rst_n[0]),
    .smp_data      (lane_data[47:24]),
    .smp_valid     (lane_valid[1]),
    .smp_ready     (lane_ready_raw[1]),
    .cfg_ref       (cfg_ref[1]),
    .cfg_bin_shift (cfg_bin_shift[1]),
    .cap_clear     (cap_clear[1]),
    .cap_enable    (cap_enable[1]),
    .cap_stop      (cap_stop[1]),
    .cap_idle      (cap_idle[1]),
    .rd_req        (lane_rd_req[1]),
    .rd_addr       (lane_rd_addr[0]),
    .rd_valid      (rd_valid[1]),
    .rd_data       (rd_data[1]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[11:8]),
    .scan_out      (scan_out[11:8])
  );

  mlse_lane u_lane2 (
    .clk           (clk),
    .rst_n         (lane_rst_n[1]),
    .smp_data      (lane_data[71:48]),
    .smp_valid     (lane_valid[2]),
    .smp_ready     (lane_ready_raw[2]),
    .cfg_ref       (cfg_ref[2]),
    .cfg_bin_shift (cfg_bin_shift[2]),
    .cap_clear     (cap_clear[2]),
    .cap_enable    (cap_enable[2]),
    .cap_stop      (cap_stop[2]),
    .cap_idle      (cap_idle[2]),
    .rd_req        (lane_rd_req[2]),
    .rd_addr       (lane_rd_addr[1]),
    .rd_valid      (rd_valid[2]),
    .rd_data       (rd_data[2]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[15:12]),
    .scan_out      (scan_out[15:12])
  );

  mlse_lane u_lane3 (
    .clk           (clk),
    .rst_n         (lane_rst_n[1]),
    .smp_data      (lane_data[95:72]),
    .smp_valid     (lane_valid[3]),
    .smp_ready     (lane_ready_raw[3]),
    .cfg_ref       (cfg_ref[3]),
    .cfg_bin_shift (cfg_bin_shift[3]),
    .cap_clear     (cap_clear[3]),
    .cap_enable    (cap_enable[3]),
    .cap_stop      (cap_stop[3]),
    .cap_idle      (cap_idle[3]),
    .rd_req        (lane_rd_req[3]),
    .rd_addr       (lane_rd_addr[1]),
    .rd_valid      (rd_valid[3]),
    .rd_data       (rd_data[3]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[19:16]),
    .scan_out      (scan_out[19:16])
  );

  mlse_lane u_lane4 (
    .clk           (clk),
    .rst_n         (lane_rst_n[2]),
    .smp_data      (lane_data[119:96]),
    .smp_valid     (lane_valid[4]),
    .smp_ready     (lane_ready_raw[4]),
    .cfg_ref       (cfg_ref[4]),
    .cfg_bin_shift (cfg_bin_shift[4]),
    .cap_clear     (cap_clear[4]),
    .cap_enable    (cap_enable[4]),
    .cap_stop      (cap_stop[4]),
    .cap_idle      (cap_idle[4]),
    .rd_req        (lane_rd_req[4]),
    .rd_addr       (lane_rd_addr[2]),
    .rd_valid      (rd_valid[4]),
    .rd_data       (rd_data[4]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[23:20]),
    .scan_out      (scan_out[23:20])
  );

  mlse_lane u_lane5 (
    .clk           (clk),
    .rst_n         (lane_rst_n[2]),
    .smp_data      (lane_data[143:120]),
    .smp_valid     (lane_valid[5]),
    .smp_ready     (lane_ready_raw[5]),
    .cfg_ref       (cfg_ref[5]),
    .cfg_bin_shift (cfg_bin_shift[5]),
    .cap_clear     (cap_clear[5]),
    .cap_enable    (cap_enable[5]),
    .cap_stop      (cap_stop[5]),
    .cap_idle      (cap_idle[5]),
    .rd_req        (lane_rd_req[5]),
    .rd_addr       (lane_rd_addr[2]),
    .rd_valid      (rd_valid[5]),
    .rd_data       (rd_data[5]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[27:24]),
    .scan_out      (scan_out[27:24])
  );

  mlse_lane u_lane6 (
    .clk           (clk),
    .rst_n         (lane_rst_n[3]),
    .smp_data      (lane_data[167:144]),
    .smp_valid     (lane_valid[6]),
    .smp_ready     (lane_ready_raw[6]),
    .cfg_ref       (cfg_ref[6]),
    .cfg_bin_shift (cfg_bin_shift[6]),
    .cap_clear     (cap_clear[6]),
    .cap_enable    (cap_enable[6]),
    .cap_stop      (cap_stop[6]),
    .cap_idle      (cap_idle[6]),
    .rd_req        (lane_rd_req[6]),
    .rd_addr       (lane_rd_addr[3]),
    .rd_valid      (rd_valid[6]),
    .rd_data       (rd_data[6]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[31:28]),
    .scan_out      (scan_out[31:28])
  );

  mlse_lane u_lane7 (
    .clk           (clk),
    .rst_n         (lane_rst_n[3]),
    .smp_data      (lane_data[191:168]),
    .smp_valid     (lane_valid[7]),
    .smp_ready     (lane_ready_raw[7]),
    .cfg_ref       (cfg_ref[7]),
    .cfg_bin_shift (cfg_bin_shift[7]),
    .cap_clear     (cap_clear[7]),
    .cap_enable    (cap_enable[7]),
    .cap_stop      (cap_stop[7]),
    .cap_idle      (cap_idle[7]),
    .rd_req        (lane_rd_req[7]),
    .rd_addr       (lane_rd_addr[3]),
    .rd_valid      (rd_valid[7]),
    .rd_data       (rd_data[7]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[35:32]),
    .scan_out      (scan_out[35:32])
  );

  // the top's own chains are stitched by the scan flow
  assign scan_out[3:0] = 4'd0;

endmodule
