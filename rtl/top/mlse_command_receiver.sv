module mlse_command_receiver (
  input  logic       clk,
  input  logic       core_rst_n,
  input  logic       axi_running,
  input  logic [7:0] start_pulse,
  input  logic [7:0] stop_pulse,
  input  logic [7:0] lane_busy,
  output logic [7:0] start_lanes,
  output logic [7:0] stop_lanes,
  output logic       core_active,
  output logic       command_refused
);

  logic [7:0] start_seen;
  logic [7:0] stop_seen;
  logic [7:0] start_rise;
  logic [7:0] stop_rise;
  logic       command_arrived;
  logic       refuse;

  // the edge detectors have no reset and follow the pulses through a reset of
  // either domain, because a reset alone must never produce a command.
  always_ff @(posedge clk) begin
    start_seen <= start_pulse;
    stop_seen <= stop_pulse;
  end

  assign start_rise = start_pulse & ~start_seen & {8{axi_running}};
  assign stop_rise = stop_pulse & ~stop_seen & {8{axi_running}};
  assign command_arrived = |{start_rise, stop_rise};

  // all or nothing
  assign refuse = |(start_rise & (lane_busy | stop_rise));
  assign start_lanes = refuse ? 8'd0 : start_rise;
  assign stop_lanes = refuse ? 8'd0 : stop_rise;

  // verdict for the axi side
  // core_active equals a column stage's reset register, so it is kept apart
  // from them in synthesis
  (* keep *)
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      core_active <= 1'b0;
      command_refused <= 1'b0;
    end else begin
      core_active <= 1'b1;
      if (command_arrived) begin
        command_refused <= refuse;
      end
    end
  end

endmodule
