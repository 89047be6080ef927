module rp_pipeline_control (
  input  logic       clk,
  input  logic       reset,
  input  logic       output_two_or_more,
  input  logic [2:0] descriptor_count,
  input  logic [2:0] page_count,
  input  logic       ingress_rows,
  input  logic       tree_rows,
  input  logic       level5_rows,
  input  logic       level6_rows,
  input  logic       level7_rows,
  input  logic       manager_rows,
  output logic       hold_next,
  output logic       hold_ingress,
  output logic       hold_row_buffer,
  output logic       hold_buffer_manager,
  output logic       hold_egress
);

  logic rows_in_flight;
  logic descriptors_short;
  logic pages_short;

  // occupancy only, so that a receiver may wait for valid
  assign rows_in_flight = ingress_rows || tree_rows || level5_rows || level6_rows || level7_rows || manager_rows;
  assign descriptors_short = descriptor_count >= 3'd3;
  assign pages_short = page_count < 3'd2;
  assign hold_next = output_two_or_more || descriptors_short || (pages_short && rows_in_flight);

  // one copy per region; keep stops synthesis from merging them
  (* keep *) logic ingress_copy;
  (* keep *) logic row_buffer_copy;
  (* keep *) logic buffer_manager_copy;
  (* keep *) logic egress_copy;

  (* keep *)
  always_ff @(posedge clk) begin
    if (reset) begin
      ingress_copy <= 1'b0;
    end else begin
      ingress_copy <= hold_next;
    end
  end

  (* keep *)
  always_ff @(posedge clk) begin
    if (reset) begin
      row_buffer_copy <= 1'b0;
    end else begin
      row_buffer_copy <= hold_next;
    end
  end

  (* keep *)
  always_ff @(posedge clk) begin
    if (reset) begin
      buffer_manager_copy <= 1'b0;
    end else begin
      buffer_manager_copy <= hold_next;
    end
  end

  (* keep *)
  always_ff @(posedge clk) begin
    if (reset) begin
      egress_copy <= 1'b0;
    end else begin
      egress_copy <= hold_next;
    end
  end

  assign hold_ingress = ingress_copy;
  assign hold_row_buffer = row_buffer_copy;
  assign hold_buffer_manager = buffer_manager_copy;
  assign hold_egress = egress_copy;

endmodule
