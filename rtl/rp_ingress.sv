module rp_ingress (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_mode,
  input  logic         hold,
  input  logic         hold_next,
  input  logic         flush_done,
  input  logic [511:0] s_row_tdata,
  input  logic         s_row_tuser,
  input  logic         s_row_tvalid,
  output logic         s_row_tready,
  output logic         row_write,
  output logic [511:0] row_data,
  output logic         out_valid,
  output logic         out_config,
  output logic [1:0]   out_operation,
  output logic [63:0]  out_key,
  output logic [8:0]   out_index,
  output logic         rows_present
);

  logic         move;
  logic         ready;
  logic         accept;
  logic         flush_accept;
  logic         flush_lock;
  logic         flush_lock_next;
  logic         input_clock;
  logic         input_valid;
  logic         input_config;
  logic [511:0] input_data;
  logic         offset_load;
  logic [5:0]   key_offset;
  logic [567:0] wrapped_row;
  logic [63:0]  row_key;
  logic [63:0]  beat_key;
  logic [8:0]   beat_index;
  logic         key_clock;

  assign move = !hold;

  // row ready
  assign s_row_tready = ready && !reset;
  assign accept = s_row_tvalid && s_row_tready;
  assign flush_accept = accept && s_row_tuser && (s_row_tdata[1:0] == 2'd3);
  assign flush_lock_next = flush_accept || (flush_lock && !flush_done);

  always_ff @(posedge clk) begin
    if (reset) begin
      ready <= 1'b0;
      flush_lock <= 1'b0;
    end else begin
      ready <= !hold_next && !flush_lock_next;
      flush_lock <= flush_lock_next;
    end
  end

  // I1 row register
  rp_clock_gate u_input_gate (
    .clk         (clk),
    .enable      (move || reset),
    .test_enable (scan_mode),
    .gated_clk   (input_clock)
  );

  always_ff @(posedge input_clock) begin
    if (reset) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= accept;
    end
  end

  always_ff @(posedge input_clock) begin
    input_config <= s_row_tuser;
    input_data <= s_row_tdata;
  end

  assign row_write = input_valid && !input_config;
  assign row_data = input_data;

  // key offset, loaded where I2 reads it
  assign offset_load = move && input_valid && input_config && (input_data[1:0] == 2'd1);

  always_ff @(posedge clk) begin
    if (reset) begin
      key_offset <= 6'd0;
    end else if (offset_load) begin
      key_offset <= input_data[13:8];
    end
  end

  // key extraction; offsets above 56 wrap to byte 0
  assign wrapped_row = {input_data[55:0], input_data};
  assign row_key = wrapped_row[10'({key_offset, 3'b000}) +: 64];

  // beat decode
  assign beat_key = (input_data[1:0] == 2'd0) ? input_data[127:64] : {38'd0, input_data[57:32]};
  assign beat_index = (input_data[1:0] == 2'd2) ? {1'b0, input_data[23:16]} : {1'b0, input_data[15:8]} + 9'd1;

  // I2 key register
  rp_clock_gate u_key_gate (
    .clk         (clk),
    .enable      (move || reset),
    .test_enable (scan_mode),
    .gated_clk   (key_clock)
  );

  always_ff @(posedge key_clock) begin
    if (reset) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= input_valid;
    end
  end

  always_ff @(posedge key_clock) begin
    out_config <= input_config;
    out_operation <= input_data[1:0];
    out_key <= input_config ? beat_key : row_key;
    out_index <= beat_index;
  end

  assign rows_present = row_write || (out_valid && !out_config);

endmodule
