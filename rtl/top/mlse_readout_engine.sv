module mlse_readout_engine (
  input  logic             clk,
  input  logic             core_rst_n,

  input  logic [7:0]       lane_queued,
  input  logic [7:0]       lane_busy,
  input  logic [7:0]       lane_starting,
  input  logic [7:0][4:0]  lane_threshold,
  output logic [7:0]       readout_grant,
  output logic [7:0]       readout_finish,
  output logic [7:0]       raw_hold,

  output logic [7:0]       rd_req,
  output logic [6:0]       rd_addr,
  input  logic [7:0]       column_valid,
  input  logic [3:0][67:0] column_data,

  output logic             result_write,
  output logic [2:0]       result_lane,
  output logic [3:0]       result_pattern,
  output logic [3:0]       result_bin,
  output logic             result_empty,
  output logic [31:0]      result_count,

  input  logic             raw_request,
  input  logic [11:0]      raw_address,
  output logic             raw_pending,
  output logic             raw_ack,
  output logic             raw_error,
  output logic [31:0]      raw_data
);

  typedef enum logic [1:0] {
    RAW_IDLE,
    RAW_WAIT,
    RAW_ACK
  } raw_state_t;

  logic        readout_active;
  logic [2:0]  readout_lane;
  logic [4:0]  readout_threshold;
  logic [7:0]  issue_count;
  logic [6:0]  receive_count;
  logic        readout_issue;
  logic        readout_last;
  logic        grant_any;
  logic [2:0]  grant_lane;

  raw_state_t  raw_state;
  logic [2:0]  raw_lane;
  logic        raw_odd;
  logic        raw_high;
  logic        raw_issue;
  logic        raw_refuse;
  logic [2:0]  request_lane;

  logic        capture_readout;
  logic [4:0]  bin_even;
  logic [4:0]  bin_odd;
  logic [67:0] return_merged;
  logic [67:0] return_data;
  logic [6:0]  return_index;
  logic        return_below_even;
  logic        return_below_odd;
  logic        return_readout;
  logic        return_raw;
  logic [33:0] raw_sum;

  logic [33:0] even_addend;
  logic [33:0] odd_addend;
  logic [34:0] pair_total;
  logic        pair_valid;
  logic        pair_first;
  logic        pair_last;
  logic [2:0]  pair_word;
  logic [3:0]  pair_pattern;
  logic [31:0] pair_sum;
  logic        pair_saturated;
  logic        pair_nonzero_even;
  logic        pair_nonzero_odd;

  logic [31:0] count_base;
  logic [32:0] count_total;
  logic        found_before;
  logic        found;
  logic        pattern_last;
  logic [3:0]  pattern_index;

  // lowest waiting lane first
  always_comb begin
    grant_lane = 3'd0;
    for (int lane = 7; lane >= 0; lane--) begin
      if (lane_queued[lane]) begin
        grant_lane = 3'(lane);
      end
    end
  end

  assign grant_any = |lane_queued;
  assign readout_grant = (!readout_active && grant_any) ? (8'd1 << grant_lane) : 8'd0;
  assign readout_last = pattern_last && (pattern_index == 4'd15);
  assign readout_finish = readout_last ? (8'd1 << readout_lane) : 8'd0;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      readout_active <= 1'b0;
    end else if (!readout_active && grant_any) begin
      readout_active <= 1'b1;
    end else if (readout_last) begin
      readout_active <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!readout_active && grant_any) begin
      readout_lane <= grant_lane;
      readout_threshold <= lane_threshold[grant_lane];
    end
  end

  // shared read port
  // a raw read takes the port in the cycle it arrives and the readout repeats
  // its word in the next cycle. raw reads then never wait behind a readout.
  assign request_lane = raw_address[11:9];

  // a raw read that meets a start of its lane is refused, because the clear
  // is issued on the same edge.
  assign raw_refuse = lane_busy[request_lane] || lane_starting[request_lane];
  assign raw_issue = (raw_state == RAW_IDLE) && raw_request && !raw_refuse;
  assign readout_issue = readout_active && !issue_count[7] && !raw_issue;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      rd_req <= 8'd0;
      rd_addr <= 7'd0;
    end else if (raw_issue) begin
      rd_req <= 8'd1 << request_lane;
      rd_addr <= raw_address[8:2];
    end else if (readout_issue) begin
      rd_req <= 8'd1 << readout_lane;
      rd_addr <= issue_count[6:0];
    end else begin
      rd_req <= 8'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (!readout_active && grant_any) begin
      issue_count <= 8'd0;
    end else if (readout_issue) begin
      issue_count <= issue_count + 8'd1;
    end
  end

  // returned words
  // raw reads and the readout never use one lane at the same time, so the
  // returning lane tells whose word it is. a column's word is zero when
  // neither of its lanes returns.
  always_comb begin
    return_merged = 68'd0;
    for (int column = 0; column < 4; column++) begin
      return_merged = return_merged | column_data[column];
    end
  end

  assign capture_readout = readout_active && column_valid[readout_lane];

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      return_readout <= 1'b0;
      return_raw <= 1'b0;
    end else begin
      return_readout <= capture_readout;
      return_raw <= (raw_state == RAW_WAIT) && column_valid[raw_lane];
    end
  end

  // the bins are compared with the threshold as the word is captured, which
  // keeps the compare out of the adder stage.
  always_ff @(posedge clk) begin
    if (!readout_active && grant_any) begin
      receive_count <= 7'd0;
    end else if (capture_readout) begin
      receive_count <= receive_count + 7'd1;
    end
  end

  assign bin_even = {1'b0, receive_count[2:0], 1'b0};
  assign bin_odd = {1'b0, receive_count[2:0], 1'b1};

  always_ff @(posedge clk) begin
    return_data <= return_merged;
    return_index <= receive_count;
    return_below_even <= (bin_even < readout_threshold);
    return_below_odd <= (bin_odd < readout_threshold);
  end

  // bin pair of one word
  assign even_addend = return_below_even ? return_data[33:0] : 34'd0;
  assign odd_addend = return_below_odd ? return_data[67:34] : 34'd0;
  assign pair_total = {1'b0, even_addend} + {1'b0, odd_addend};

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      pair_valid <= 1'b0;
    end else begin
      pair_valid <= return_readout;
    end
  end

  always_ff @(posedge clk) begin
    pair_first <= (return_index[2:0] == 3'd0);
    pair_last <= (return_index[2:0] == 3'd7);
    pair_word <= return_index[2:0];
    pair_pattern <= return_index[6:3];
    pair_sum <= pair_total[31:0];
    pair_saturated <= |pair_total[34:32];
    pair_nonzero_even <= |return_data[33:0];
    pair_nonzero_odd <= |return_data[67:34];
  end

  // pattern reduction
  assign count_base = pair_first ? 32'd0 : result_count;
  assign count_total = {1'b0, count_base} + {1'b0, pair_sum};
  assign found_before = found && !pair_first;

  always_ff @(posedge clk) begin
    if (pair_valid) begin
      if (pair_saturated || count_total[32]) begin
        result_count <= 32'hffff_ffff;
      end else begin
        result_count <= count_total[31:0];
      end

      if (!found_before && pair_nonzero_even) begin
        result_bin <= {pair_word, 1'b0};
        found <= 1'b1;
      end else if (!found_before && pair_nonzero_odd) begin
        result_bin <= {pair_word, 1'b1};
        found <= 1'b1;
      end else if (pair_first) begin
        result_bin <= 4'd0;
        found <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      pattern_last <= 1'b0;
    end else begin
      pattern_last <= pair_valid && pair_last;
    end
  end

  always_ff @(posedge clk) begin
    pattern_index <= pair_pattern;
  end

  assign result_write = pattern_last;
  assign result_lane = readout_lane;
  assign result_pattern = pattern_index;
  assign result_empty = !found;

  // raw counter reads
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      raw_state <= RAW_IDLE;
      raw_error <= 1'b0;
      raw_data <= 32'd0;
    end else begin
      case (raw_state)
        // idle
        default: begin
          if (raw_request && raw_refuse) begin
            raw_error <= 1'b1;
            raw_data <= 32'd0;
            raw_state <= RAW_ACK;
          end else if (raw_issue) begin
            raw_state <= RAW_WAIT;
          end
        end

        // the word is awaited even when the request was withdrawn
        RAW_WAIT: begin
          if (return_raw) begin
            if (raw_request) begin
              raw_error <= 1'b0;
              raw_data <= raw_high ? {30'd0, raw_sum[33:32]} : raw_sum[31:0];
              raw_state <= RAW_ACK;
            end else begin
              raw_state <= RAW_IDLE;
            end
          end
        end

        RAW_ACK: begin
          if (!raw_request) begin
            raw_state <= RAW_IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (raw_issue) begin
      raw_lane <= request_lane;
      raw_odd <= raw_address[1];
      raw_high <= raw_address[0];
    end
  end

  assign raw_sum = raw_odd ? return_data[67:34] : return_data[33:0];
  assign raw_pending = (raw_state != RAW_IDLE);
  assign raw_ack = (raw_state == RAW_ACK);
  assign raw_hold = (raw_state == RAW_WAIT) ? (8'd1 << raw_lane) : 8'd0;

endmodule
