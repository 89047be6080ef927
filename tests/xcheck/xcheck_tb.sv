`timescale 1ns/1ps

module xcheck_tb;

  localparam real CORE_PERIOD = 1.0;
  localparam real NOC_PERIOD = 0.9091;
  localparam int RESET_EDGES = 4;
  localparam int CHECK_CYCLES = 300;

  logic         clk_core = 1'b0;
  logic         rst_core_n = 1'b1;
  logic         clk_noc = 1'b0;
  logic         rst_noc_n = 1'b1;
  logic [511:0] s_row_tdata = '0;
  logic         s_row_tuser = 1'b0;
  logic         s_row_tvalid = 1'b0;
  logic         s_row_tready;
  logic [39:0]  m_wr_addr;
  logic [511:0] m_wr_data;
  logic         m_wr_valid;
  logic         m_wr_ready = 1'b0;
  logic [39:0]  m_desc_data;
  logic         m_desc_valid;
  logic         m_desc_ready = 1'b0;
  logic [25:0]  s_page_data = '0;
  logic         s_page_valid = 1'b0;
  logic         s_page_ready;
  logic [575:0] noc_rd_in = '0;
  logic [575:0] noc_rd_out;
  logic         scan_en = 1'b0;
  logic         scan_mode = 1'b0;
  logic [11:0]  scan_in = '0;
  logic [11:0]  scan_out;

  range_partitioner dut (
    .clk_core     (clk_core),
    .rst_core_n   (rst_core_n),
    .clk_noc      (clk_noc),
    .rst_noc_n    (rst_noc_n),
    .s_row_tdata  (s_row_tdata),
    .s_row_tuser  (s_row_tuser),
    .s_row_tvalid (s_row_tvalid),
    .s_row_tready (s_row_tready),
    .m_wr_addr    (m_wr_addr),
    .m_wr_data    (m_wr_data),
    .m_wr_valid   (m_wr_valid),
    .m_wr_ready   (m_wr_ready),
    .m_desc_data  (m_desc_data),
    .m_desc_valid (m_desc_valid),
    .m_desc_ready (m_desc_ready),
    .s_page_data  (s_page_data),
    .s_page_valid (s_page_valid),
    .s_page_ready (s_page_ready),
    .noc_rd_in    (noc_rd_in),
    .noc_rd_out   (noc_rd_out),
    .scan_en      (scan_en),
    .scan_mode    (scan_mode),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  always #(CORE_PERIOD / 2) clk_core = !clk_core;
  always #(NOC_PERIOD / 2) clk_noc = !clk_noc;

  logic core_acted = 1'b0;
  logic noc_acted = 1'b0;
  logic core_ready = 1'b0;
  int   core_samples = 0;
  int   noc_samples = 0;
  int   unknown_count = 0;

  task automatic report_unknown(input string name, input int cycle);
    unknown_count++;
    if (unknown_count <= 20) begin
      $display("unknown  %s in checked cycle %0d at %0t", name, cycle, $time);
    end
  endtask

  // core control outputs, sampled between edges once reset has acted
  always @(negedge clk_core) begin
    if (core_acted) begin
      core_samples++;
      if ($isunknown(s_row_tready)) report_unknown("s_row_tready", core_samples);
      if ($isunknown(s_page_ready)) report_unknown("s_page_ready", core_samples);
      if ($isunknown(m_wr_valid)) report_unknown("m_wr_valid", core_samples);
      if ($isunknown(m_desc_valid)) report_unknown("m_desc_valid", core_samples);
    end
  end

  always @(negedge clk_noc) begin
    if (noc_acted) begin
      noc_samples++;
      if ($isunknown(noc_rd_out)) report_unknown("noc_rd_out", noc_samples);
    end
  end

  // traffic that needs no configuration: free pages, east readies and the crossing bus
  always @(posedge clk_core) begin
    if (core_ready) begin
      m_wr_ready <= #0.05 1'($urandom_range(1));
      m_desc_ready <= #0.05 1'($urandom_range(1));
      if (!s_page_valid || s_page_ready) begin
        s_page_valid <= #0.05 1'($urandom_range(1));
        s_page_data <= #0.05 26'($urandom);
      end
    end
  end

  always @(posedge clk_noc) begin
    noc_rd_in <= #0.05 {18{$urandom}};
  end

  // both resets at their minimum length, from an unknown start
  initial begin
    repeat (3) @(posedge clk_core);
    @(negedge clk_core);
    rst_core_n = 1'b0;
    rst_noc_n = 1'b0;
    fork
      begin
        repeat (2) @(posedge clk_core);
        core_acted = 1'b1;
        repeat (RESET_EDGES - 2) @(posedge clk_core);
        @(negedge clk_core);
        rst_core_n = 1'b1;
      end
      begin
        repeat (2) @(posedge clk_noc);
        noc_acted = 1'b1;
        repeat (RESET_EDGES - 2) @(posedge clk_noc);
        @(negedge clk_noc);
        rst_noc_n = 1'b1;
      end
    join
    repeat (4) @(posedge clk_core);
    core_ready = 1'b1;
    repeat (CHECK_CYCLES) @(posedge clk_core);
    @(negedge clk_core);
    if (unknown_count == 0 && core_samples > CHECK_CYCLES && noc_samples > CHECK_CYCLES) begin
      $display("XCHECK PASS  %0d clk_core and %0d clk_noc cycles checked after reset", core_samples, noc_samples);
      $finish;
    end
    $display("XCHECK FAIL  %0d unknown samples", unknown_count);
    $fatal(1);
  end

endmodule
