module rp_descriptor_queue (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_mode,
  input  logic        push,
  input  logic [39:0] push_data,
  input  logic        push_released,
  input  logic        release_one,
  output logic [39:0] m_desc_data,
  output logic        m_desc_valid,
  input  logic        m_desc_ready,
  output logic [2:0]  count
);

  logic             pop;
  logic             valid;
  logic [2:0]       visible;
  logic [2:0]       count_next;
  logic [2:0]       visible_next;
  logic [2:0]       position;
  logic             entries_clock;
  logic [3:0][39:0] entries;

  // entries behind the visible ones wait for the write of their page's last row
  assign m_desc_valid = valid && !reset;
  assign m_desc_data = entries[0];
  assign pop = m_desc_valid && m_desc_ready;
  assign count_next = count + 3'(push) - 3'(pop);
  assign visible_next = visible + 3'(release_one) + 3'(push && push_released) - 3'(pop);
  assign position = count - 3'(pop);

  // counts
  always_ff @(posedge clk) begin
    if (reset) begin
      count <= 3'd0;
      visible <= 3'd0;
      valid <= 1'b0;
    end else begin
      count <= count_next;
      visible <= visible_next;
      valid <= visible_next != 3'd0;
    end
  end

  // shift towards the head on a pop
  rp_clock_gate u_entries_gate (
    .clk         (clk),
    .enable      (push || pop || reset),
    .test_enable (scan_mode),
    .gated_clk   (entries_clock)
  );

  always_ff @(posedge entries_clock) begin
    for (int entry = 0; entry < 3; entry++) begin
      if (push && (position == 3'(entry))) begin
        entries[entry] <= push_data;
      end else if (pop) begin
        entries[entry] <= entries[entry + 1];
      end
    end
    if (push && (position == 3'd3)) begin
      entries[3] <= push_data;
    end
  end

endmodule
