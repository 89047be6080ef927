module rp_tree_flops #(
  parameter int LEVELS = 5
) (
  input  logic              clk,
  input  logic              reset,
  input  logic              scan_mode,
  input  logic              hold,
  input  logic              in_valid,
  input  logic              in_config,
  input  logic [1:0]        in_operation,
  input  logic [63:0]       in_key,
  input  logic [8:0]        in_index,
  output logic              out_valid,
  output logic              out_config,
  output logic [1:0]        out_operation,
  output logic [63:0]       out_key,
  output logic [8:0]        out_index,
  output logic [LEVELS-1:0] out_path,
  output logic              rows_present
);

  // splitters are numbered by heap index, 1 at the root
  localparam int NODES = (1 << LEVELS) - 1;

  logic             move;
  logic             loading;
  logic [NODES:1]   greater_equal;
  logic [NODES:1]   compare;
  logic             stage_clock;
  logic [LEVELS:0]  node;

  assign move = !hold;
  assign loading = move && !reset && in_valid && in_config && (in_operation == 2'd0);

  // The splitters keep their values through a core reset, so their gates do not take the reset.
  for (genvar index = 1; index <= NODES; index++) begin : splitter_node
    logic        load_clock;
    logic [63:0] splitter;

    rp_clock_gate u_gate (
      .clk         (clk),
      .enable      (loading && (in_index == 9'(index))),
      .test_enable (scan_mode),
      .gated_clk   (load_clock)
    );

    always_ff @(posedge load_clock) begin
      splitter <= in_key;
    end

    assign greater_equal[index] = in_key >= splitter;
  end

  // T1 compare register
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
    compare <= greater_equal;
  end

  // path selection
  always_comb begin
    node = (LEVELS + 1)'(1);
    for (int level = 0; level < LEVELS; level++) begin
      node = {node[LEVELS-1:0], compare[node]};
    end
  end

  assign out_path = node[LEVELS-1:0];
  assign rows_present = out_valid && !out_config;

endmodule
