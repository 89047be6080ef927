module rp_page_queue (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_mode,
  input  logic [25:0] s_page_data,
  input  logic        s_page_valid,
  output logic        s_page_ready,
  input  logic        pop,
  output logic [25:0] head,
  output logic [2:0]  count
);

  logic             ready;
  logic             push;
  logic [1:0]       write_pointer;
  logic [1:0]       read_pointer;
  logic [2:0]       count_next;
  logic [3:0][25:0] pages;

  assign s_page_ready = ready && !reset;
  assign push = s_page_valid && s_page_ready;
  assign count_next = count + 3'(push) - 3'(pop);

  // pointers and ready
  always_ff @(posedge clk) begin
    if (reset) begin
      count <= 3'd0;
      ready <= 1'b0;
      write_pointer <= 2'd0;
      read_pointer <= 2'd0;
    end else begin
      count <= count_next;
      ready <= count_next != 3'd4;
      write_pointer <= write_pointer + 2'(push);
      read_pointer <= read_pointer + 2'(pop);
    end
  end

  // page store
  for (genvar entry = 0; entry < 4; entry++) begin : page_entry
    logic        entry_clock;
    logic [25:0] page;

    rp_clock_gate u_gate (
      .clk         (clk),
      .enable      ((push && (write_pointer == 2'(entry))) || reset),
      .test_enable (scan_mode),
      .gated_clk   (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      page <= s_page_data;
    end

    assign pages[entry] = page;
  end

  assign head = pages[read_pointer];

endmodule
