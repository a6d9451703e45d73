module mlse_result_store (
  input  logic        clk,
  input  logic        core_rst_n,
  input  logic        scan_en,
  input  logic        write_enable,
  input  logic [2:0]  write_lane,
  input  logic [3:0]  write_pattern,
  input  logic [3:0]  write_bin,
  input  logic        write_empty,
  input  logic [31:0] write_count,
  input  logic [7:0]  read_select,
  output logic [31:0] read_word
);

  logic [127:0]       entry_write;
  logic [36:0]        entry_data;
  logic [127:0][36:0] entry;
  logic [7:0]         select;
  logic [3:0][31:0]   column_word;
  logic [1:0]         column_select;

  // one entry per lane and pattern
  always_comb begin
    entry_write = 128'd0;
    entry_write[{write_lane, write_pattern}] = write_enable;
  end

  assign entry_data = core_rst_n ? {write_bin, write_empty, write_count} : {4'd0, 1'b1, 32'd0};

  for (genvar index = 0; index < 128; index++) begin : gen_entry
    mlse_gated_register #(
      .WIDTH (37)
    ) u_entry (
      .clk     (clk),
      .scan_en (scan_en),
      .enable  (entry_write[index] || !core_rst_n),
      .d       (entry_data),
      .q       (entry[index])
    );
  end

  // axi read word
  // the select is copied from the axi address register into the core domain
  // first, so that the wide mux is timed between core registers.
  always_ff @(posedge clk) begin
    select <= read_select;
  end

  // first level, one word per column of partitions
  for (genvar column = 0; column < 4; column++) begin : gen_column
    logic [36:0] selected;
    logic [31:0] word;

    // an and-or over a one-hot select maps to far fewer cells than a mux tree
    always_comb begin
      selected = 37'd0;
      for (int index = 0; index < 32; index++) begin
        selected = selected | (entry[32 * column + index] & {37{select[5:1] == 5'(index)}});
      end
    end

    always_ff @(posedge clk) begin
      if (select[0]) begin
        word <= selected[31:0];
      end else begin
        word <= {23'd0, selected[32], 4'd0, selected[36:33]};
      end
    end

    assign column_word[column] = word;
  end

  // second level
  // the word is ready three core edges after the axi address register
  // changes, one edge before the axi slave samples it.
  always_ff @(posedge clk) begin
    column_select <= select[7:6];
    read_word <= column_word[column_select];
  end

endmodule
