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

  // tree levels held in flops; the memory levels follow
  localparam int FLOP_LEVELS = 5;

  logic         core_reset;
  logic         noc_reset;

  logic         hold_next;
  logic         hold_ingress;
  logic         hold_row_buffer;
  logic         hold_buffer_manager;
  logic         hold_egress;

  logic         row_write;
  logic [511:0] row_data;
  logic         beat_valid;
  logic         beat_config;
  logic [1:0]   beat_operation;
  logic [63:0]  beat_key;
  logic [8:0]   beat_index;

  logic                   tree_valid;
  logic                   tree_config;
  logic [1:0]             tree_operation;
  logic [63:0]            tree_key;
  logic [8:0]             tree_index;
  logic [FLOP_LEVELS-1:0] tree_path;

  logic                 level5_valid;
  logic                 level5_config;
  logic [1:0]           level5_operation;
  logic [63:0]          level5_key;
  logic [8:0]           level5_index;
  logic [FLOP_LEVELS:0] level5_path;

  logic                   level6_valid;
  logic                   level6_config;
  logic [1:0]             level6_operation;
  logic [63:0]            level6_key;
  logic [8:0]             level6_index;
  logic [FLOP_LEVELS+1:0] level6_path;

  logic         level7_valid;
  logic         level7_config;
  logic [1:0]   level7_operation;
  logic [37:0]  unused_level7_key;
  logic [25:0]  level7_page;
  logic         unused_level7_index;
  logic [7:0]   level7_bucket;
  logic [7:0]   level7_path;

  logic         row_read;
  logic [511:0] buffered_row;
  logic         write_valid;
  logic [25:0]  write_page;
  logic [5:0]   write_slot;
  logic         write_closes;
  logic         count_mode;
  logic         count_valid;
  logic [7:0]   count_bucket;
  logic [31:0]  count_value;
  logic [25:0]  count_page;
  logic [2:0]   page_count;
  logic [2:0]   descriptor_count;

  logic         release_descriptor;
  logic         flush_done;
  logic         output_empty;
  logic         output_two_or_more;
  logic         output_full;

  logic         ingress_rows;
  logic         tree_rows;
  logic         level5_rows;
  logic         level6_rows;
  logic         level7_rows;
  logic         manager_rows;

  logic [575:0] noc_stage1_data;
  logic [575:0] noc_stage2_data;

  // resets
  rp_reset_sync u_core_reset_sync (
    .clk           (clk_core),
    .reset_n_async (rst_core_n),
    .scan_mode     (scan_mode),
    .reset         (core_reset)
  );

  rp_reset_sync u_noc_reset_sync (
    .clk           (clk_noc),
    .reset_n_async (rst_noc_n),
    .scan_mode     (scan_mode),
    .reset         (noc_reset)
  );

  // hold
  rp_pipeline_control u_pipeline_control (
    .clk                 (clk_core),
    .reset               (core_reset),
    .output_two_or_more  (output_two_or_more),
    .descriptor_count    (descriptor_count),
    .page_count          (page_count),
    .ingress_rows        (ingress_rows),
    .tree_rows           (tree_rows),
    .level5_rows         (level5_rows),
    .level6_rows         (level6_rows),
    .level7_rows         (level7_rows),
    .manager_rows        (manager_rows),
    .hold_next           (hold_next),
    .hold_ingress        (hold_ingress),
    .hold_row_buffer     (hold_row_buffer),
    .hold_buffer_manager (hold_buffer_manager),
    .hold_egress         (hold_egress)
  );

  // I1, I2
  rp_ingress u_ingress (
    .clk           (clk_core),
    .reset         (core_reset),
    .scan_mode     (scan_mode),
    .hold          (hold_ingress),
    .hold_next     (hold_next),
    .flush_done    (flush_done),
    .s_row_tdata   (s_row_tdata),
    .s_row_tuser   (s_row_tuser),
    .s_row_tvalid  (s_row_tvalid),
    .s_row_tready  (s_row_tready),
    .row_write     (row_write),
    .row_data      (row_data),
    .out_valid     (beat_valid),
    .out_config    (beat_config),
    .out_operation (beat_operation),
    .out_key       (beat_key),
    .out_index     (beat_index),
    .rows_present  (ingress_rows)
  );

  // T1
  rp_tree_flops #(
    .LEVELS (FLOP_LEVELS)
  ) u_tree_flops (
    .clk           (clk_core),
    .reset         (core_reset),
    .scan_mode     (scan_mode),
    .hold          (hold_ingress),
    .in_valid      (beat_valid),
    .in_config     (beat_config),
    .in_operation  (beat_operation),
    .in_key        (beat_key),
    .in_index      (beat_index),
    .out_valid     (tree_valid),
    .out_config    (tree_config),
    .out_operation (tree_operation),
    .out_key       (tree_key),
    .out_index     (tree_index),
    .out_path      (tree_path),
    .rows_present  (tree_rows)
  );

  // M5, M6, M7
  rp_tree_level #(
    .LEVEL (FLOP_LEVELS)
  ) u_level5 (
    .clk           (clk_core),
    .reset         (core_reset),
    .scan_mode     (scan_mode),
    .hold          (hold_ingress),
    .in_valid      (tree_valid),
    .in_config     (tree_config),
    .in_operation  (tree_operation),
    .in_key        (tree_key),
    .in_index      (tree_index),
    .in_path       (tree_path),
    .out_valid     (level5_valid),
    .out_config    (level5_config),
    .out_operation (level5_operation),
    .out_key       (level5_key),
    .out_index     (level5_index),
    .out_path      (level5_path),
    .rows_present  (level5_rows)
  );

  rp_tree_level #(
    .LEVEL (FLOP_LEVELS + 1)
  ) u_level6 (
    .clk           (clk_core),
    .reset         (core_reset),
    .scan_mode     (scan_mode),
    .hold          (hold_ingress),
    .in_valid      (level5_valid),
    .in_config     (level5_config),
    .in_operation  (level5_operation),
    .in_key        (level5_key),
    .in_index      (level5_index),
    .in_path       (level5_path),
    .out_valid     (level6_valid),
    .out_config    (level6_config),
    .out_operation (level6_operation),
    .out_key       (level6_key),
    .out_index     (level6_index),
    .out_path      (level6_path),
    .rows_present  (level6_rows)
  );

  // past the last level only the page and bucket of a beat are needed
  rp_tree_level #(
    .LEVEL (FLOP_LEVELS + 2)
  ) u_level7 (
    .clk           (clk_core),
    .reset         (core_reset),
    .scan_mode     (scan_mode),
    .hold          (hold_ingress),
    .in_valid      (level6_valid),
    .in_config     (level6_config),
    .in_operation  (level6_operation),
    .in_key        (level6_key),
    .in_index      (level6_index),
    .in_path       (level6_path),
    .out_valid     (level7_valid),
    .out_config    (level7_config),
    .out_operation (level7_operation),
    .out_key       ({unused_level7_key, level7_page}),
    .out_index     ({unused_level7_index, level7_bucket}),
    .out_path      (level7_path),
    .rows_present  (level7_rows)
  );

  // delay line, written from I1 and read into E1
  rp_row_buffer u_row_buffer (
    .clk        (clk_core),
    .reset      (core_reset),
    .scan_mode  (scan_mode),
    .hold       (hold_row_buffer),
    .write      (row_write),
    .write_data (row_data),
    .read       (row_read),
    .read_data  (buffered_row)
  );

  // B0, B1, B2
  rp_buffer_manager u_buffer_manager (
    .clk                (clk_core),
    .reset              (core_reset),
    .scan_mode          (scan_mode),
    .hold               (hold_buffer_manager),
    .in_valid           (level7_valid),
    .in_config          (level7_config),
    .in_operation       (level7_operation),
    .in_page            (level7_page),
    .in_bucket          (level7_bucket),
    .in_path            (level7_path),
    .s_page_data        (s_page_data),
    .s_page_valid       (s_page_valid),
    .s_page_ready       (s_page_ready),
    .m_desc_data        (m_desc_data),
    .m_desc_valid       (m_desc_valid),
    .m_desc_ready       (m_desc_ready),
    .release_descriptor (release_descriptor),
    .output_empty       (output_empty),
    .output_full        (output_full),
    .row_read           (row_read),
    .write_valid        (write_valid),
    .write_page         (write_page),
    .write_slot         (write_slot),
    .write_closes       (write_closes),
    .count_mode         (count_mode),
    .count_valid        (count_valid),
    .count_bucket       (count_bucket),
    .count_value        (count_value),
    .count_page         (count_page),
    .page_count         (page_count),
    .descriptor_count   (descriptor_count),
    .rows_present       (manager_rows)
  );

  // E1 and skid
  rp_egress u_egress (
    .clk                (clk_core),
    .reset              (core_reset),
    .scan_mode          (scan_mode),
    .hold               (hold_egress),
    .row_valid          (write_valid),
    .row_page           (write_page),
    .row_slot           (write_slot),
    .row_closes         (write_closes),
    .row_data           (buffered_row),
    .count_mode         (count_mode),
    .count_valid        (count_valid),
    .count_bucket       (count_bucket),
    .count_value        (count_value),
    .count_page         (count_page),
    .m_wr_addr          (m_wr_addr),
    .m_wr_data          (m_wr_data),
    .m_wr_valid         (m_wr_valid),
    .m_wr_ready         (m_wr_ready),
    .release_descriptor (release_descriptor),
    .flush_done         (flush_done),
    .empty              (output_empty),
    .two_or_more        (output_two_or_more),
    .full               (output_full)
  );

  // crossing bus
  rp_noc_stage u_noc_stage1 (
    .clk      (clk_noc),
    .reset    (noc_reset),
    .data_in  (noc_rd_in),
    .data_out (noc_stage1_data)
  );

  rp_noc_stage u_noc_stage2 (
    .clk      (clk_noc),
    .reset    (noc_reset),
    .data_in  (noc_stage1_data),
    .data_out (noc_stage2_data)
  );

  // The bus leaves straight from its second stage, so the output has the whole period outside.
  assign noc_rd_out = noc_stage2_data;

  // chains are stitched in the layout
  assign scan_out = 12'd0;

endmodule
