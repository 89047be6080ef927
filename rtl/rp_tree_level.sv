module rp_tree_level #(
  parameter int LEVEL = 5
) (
  input  logic             clk,
  input  logic             reset,
  input  logic             scan_mode,
  input  logic             hold,
  input  logic             in_valid,
  input  logic             in_config,
  input  logic [1:0]       in_operation,
  input  logic [63:0]      in_key,
  input  logic [8:0]       in_index,
  input  logic [LEVEL-1:0] in_path,
  output logic             out_valid,
  output logic             out_config,
  output logic [1:0]       out_operation,
  output logic [63:0]      out_key,
  output logic [8:0]       out_index,
  output logic [LEVEL:0]   out_path,
  output logic             rows_present
);

  logic             move;
  logic             row_read;
  logic             splitter_write;
  logic             memory_enable;
  logic [6:0]       memory_address;
  logic [63:0]      splitter;
  logic             stage_clock;
  logic [LEVEL-1:0] path;

  assign move = !hold;

  // a splitter load uses its own slot, so no row loses its read
  assign row_read = in_valid && !in_config;
  assign splitter_write = in_valid && in_config && (in_operation == 2'd0) && ((in_index >> LEVEL) == 9'd1);
  assign memory_enable = move && !reset && (row_read || splitter_write);
  assign memory_address = 7'(splitter_write ? in_index[LEVEL-1:0] : in_path);

  rp_sram_sp_128x64 u_sram (
    .clk          (clk),
    .enable       (memory_enable),
    .write_enable (splitter_write),
    .address      (memory_address),
    .write_data   (in_key),
    .read_data    (splitter)
  );

  // stage register, registered with the memory address
  rp_clock_gate u_stage_gate (
    .clk         (clk),
    .enable      (move || reset),
    .test_enable (scan_mode),
    .gated_clk   (stage_clock)
  );

  always_ff @(posedge stage_clock) begin
    if (reset) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= in_valid;
    end
  end

  always_ff @(posedge stage_clock) begin
    out_config <= in_config;
    out_operation <= in_operation;
    out_key <= in_key;
    out_index <= in_index;
    path <= in_path;
  end

  // right on greater or equal
  assign out_path = {path, out_key >= splitter};
  assign rows_present = out_valid && !out_config;

endmodule
