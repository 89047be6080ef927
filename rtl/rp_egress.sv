module rp_egress (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_mode,
  input  logic         hold,
  input  logic         row_valid,
  input  logic [25:0]  row_page,
  input  logic [5:0]   row_slot,
  input  logic         row_closes,
  input  logic [511:0] row_data,
  input  logic         count_mode,
  input  logic         count_valid,
  input  logic [7:0]   count_bucket,
  input  logic [31:0]  count_value,
  input  logic [25:0]  count_page,
  output logic [39:0]  m_wr_addr,
  output logic [511:0] m_wr_data,
  output logic         m_wr_valid,
  input  logic         m_wr_ready,
  output logic         release_descriptor,
  output logic         flush_done,
  output logic         empty,
  output logic         two_or_more,
  output logic         full
);

  typedef struct packed {
    logic         last;
    logic         closes;
    logic [25:0]  page;
    logic [5:0]   slot;
    logic [511:0] data;
  } entry_t;

  logic             row_arrival;
  logic             count_arrival;
  logic             arrival_valid;
  entry_t           row_entry;
  entry_t           count_entry;
  entry_t           arrival;
  logic             pop;
  logic             output_valid;
  logic             skid0_valid;
  logic             skid1_valid;
  logic [1:0]       occupancy;
  logic [1:0]       occupancy_next;
  entry_t           output_entry;
  entry_t           skid0;
  entry_t           skid1;
  logic             output_clock;
  logic             skid0_clock;
  logic             skid1_clock;
  logic [14:0][31:0] lanes;

  // count rows, one lane a bucket
  for (genvar lane = 0; lane < 15; lane++) begin : count_lane
    logic        lane_clock;
    logic [31:0] value;

    rp_clock_gate u_gate (
      .clk         (clk),
      .enable      ((count_valid && (count_bucket[3:0] == 4'(lane))) || reset),
      .test_enable (scan_mode),
      .gated_clk   (lane_clock)
    );

    always_ff @(posedge lane_clock) begin
      value <= count_value;
    end

    assign lanes[lane] = value;
  end

  // arrivals
  assign row_arrival = !hold && row_valid;
  assign count_arrival = count_valid && (count_bucket[3:0] == 4'd15);
  assign arrival_valid = count_mode ? count_arrival : row_arrival;

  assign row_entry.last = 1'b0;
  assign row_entry.closes = row_closes;
  assign row_entry.page = row_page;
  assign row_entry.slot = row_slot;
  assign row_entry.data = row_data;

  assign count_entry.last = count_bucket[7:4] == 4'd15;
  assign count_entry.closes = 1'b0;
  assign count_entry.page = count_page;
  assign count_entry.slot = {2'b00, count_bucket[7:4]};
  assign count_entry.data = {count_value, lanes};

  assign arrival = count_mode ? count_entry : row_entry;

  // E1 and the skid in order; the hold leaves room for the row already moving
  assign m_wr_valid = output_valid && !reset;
  assign pop = m_wr_valid && m_wr_ready;
  assign occupancy = 2'(output_valid) + 2'(skid0_valid) + 2'(skid1_valid);
  assign occupancy_next = occupancy - 2'(pop) + 2'(arrival_valid);

  always_ff @(posedge clk) begin
    if (reset) begin
      output_valid <= 1'b0;
      skid0_valid <= 1'b0;
      skid1_valid <= 1'b0;
    end else begin
      output_valid <= occupancy_next >= 2'd1;
      skid0_valid <= occupancy_next >= 2'd2;
      skid1_valid <= occupancy_next == 2'd3;
    end
  end

  rp_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (pop || !output_valid || reset),
    .test_enable (scan_mode),
    .gated_clk   (output_clock)
  );

  always_ff @(posedge output_clock) begin
    if (pop && skid0_valid) begin
      output_entry <= skid0;
    end else begin
      output_entry <= arrival;
    end
  end

  rp_clock_gate u_skid0_gate (
    .clk         (clk),
    .enable      (pop || !skid0_valid || reset),
    .test_enable (scan_mode),
    .gated_clk   (skid0_clock)
  );

  always_ff @(posedge skid0_clock) begin
    if (pop && skid1_valid) begin
      skid0 <= skid1;
    end else begin
      skid0 <= arrival;
    end
  end

  rp_clock_gate u_skid1_gate (
    .clk         (clk),
    .enable      (pop || !skid1_valid || reset),
    .test_enable (scan_mode),
    .gated_clk   (skid1_clock)
  );

  always_ff @(posedge skid1_clock) begin
    skid1 <= arrival;
  end

  // write port
  assign m_wr_addr = {2'b00, output_entry.page, output_entry.slot, 6'b000000};
  assign m_wr_data = output_entry.data;

  assign release_descriptor = pop && output_entry.closes;
  assign flush_done = pop && output_entry.last;
  assign empty = !output_valid;
  assign two_or_more = skid0_valid;
  assign full = skid1_valid;

endmodule
