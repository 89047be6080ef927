module range_partitioner (
  input  logic         clk_core,
  input  logic         rst_core_n,
  input  logic         clk_noc,
  input  logic         rst_noc_n,
  input  logic [511:0] s_row_tdata,
  input  logic         s_row_tuser,
  input  logic         s_row_tvalid,
  output logic         s_row_tready,
  output logic [39:0]  m_wr_addr,
  output logic [511:0] m_wr_data,
  output logic         m_wr_valid,
  input  logic         m_wr_ready,
  output logic [39:0]  m_desc_data,
  output logic         m_desc_valid,
  input  logic         m_desc_ready,
  input  logic [25:0]  s_page_data,
  input  logic         s_page_valid,
  output logic         s_page_ready,
  input  logic [575:0] noc_rd_in,
  output logic [575:0] noc_rd_out,
  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [11:0]  scan_in,
  output logic [11:0]  scan_out
);

  logic write_pending;

  // No reset clears this register, so m_wr_valid stays unknown until the first m_wr_ready.
  always_ff @(posedge clk_core) begin
    if (m_wr_ready) begin
      write_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk_noc) begin
    noc_rd_out <= rst_noc_n ? noc_rd_in : '0;
  end

  assign s_row_tready = rst_core_n;
  assign s_page_ready = rst_core_n;
  assign m_wr_valid = write_pending;
  assign m_wr_addr = '0;
  assign m_wr_data = s_row_tdata;
  assign m_desc_valid = 1'b0;
  assign m_desc_data = '0;
  assign scan_out = '0;

endmodule
