module rp_buffer_manager (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_mode,
  input  logic         hold,
  input  logic         in_valid,
  input  logic         in_config,
  input  logic [1:0]   in_operation,
  input  logic [25:0]  in_page,
  input  logic [7:0]   in_bucket,
  input  logic [7:0]   in_path,
  input  logic [25:0]  s_page_data,
  input  logic         s_page_valid,
  output logic         s_page_ready,
  output logic [39:0]  m_desc_data,
  output logic         m_desc_valid,
  input  logic         m_desc_ready,
  input  logic         release_descriptor,
  input  logic         output_empty,
  input  logic         output_full,
  output logic         row_read,
  output logic         write_valid,
  output logic [25:0]  write_page,
  output logic [5:0]   write_slot,
  output logic         write_closes,
  output logic         count_mode,
  output logic         count_valid,
  output logic [7:0]   count_bucket,
  output logic [31:0]  count_value,
  output logic [25:0]  count_page,
  output logic [2:0]   page_count,
  output logic [2:0]   descriptor_count,
  output logic         rows_present
);

  // bucket state: page [63:38], slot [37:32], count [31:0]
  logic        move;
  logic        stage_clock;

  logic        b0_valid;
  logic        b0_config;
  logic [1:0]  b0_operation;
  logic [7:0]  b0_bucket;
  logic [25:0] b0_page;
  logic        b0_row;
  logic        b0_flush;

  logic        b1_valid;
  logic        b1_config;
  logic [1:0]  b1_operation;
  logic [7:0]  b1_bucket;
  logic [25:0] b1_page;
  logic        b1_forward;
  logic        b1_row;
  logic        b1_writes;

  logic        b2_row;
  logic [25:0] b2_page;
  logic [5:0]  b2_slot;
  logic        b2_closes;
  logic [7:0]  b2_bucket;

  logic        read_even;
  logic        read_odd;
  logic [6:0]  read_address;
  logic [63:0] even_data;
  logic [63:0] odd_data;
  logic        write_even;
  logic        write_odd;
  logic [6:0]  write_address;
  logic [63:0] write_data;

  logic [63:0] stored;
  logic [25:0] stored_page;
  logic [5:0]  stored_slot;
  logic [31:0] stored_count;
  logic        closing;
  logic [63:0] row_state;
  logic [63:0] b1_state;
  logic [63:0] last_write;

  logic        flush_pending;
  logic        flush_start;
  logic        flush_page_clock;
  logic [25:0] flush_page;
  logic        walk_active;
  logic        walk_clock;
  logic        walk_advance;
  logic        walk_read;
  logic        walk_process;
  logic        walk_closes;
  logic [8:0]  walk_bucket;
  logic        read_pending;
  logic        capture_clock;
  logic [7:0]  read_bucket;
  logic        capture_valid;
  logic [7:0]  capture_bucket;
  logic [63:0] capture_state;
  logic [25:0] capture_page;
  logic [5:0]  capture_slot;
  logic [63:0] walk_state;

  logic [25:0] free_page;
  logic        page_pop;
  logic        descriptor_push;
  logic [39:0] descriptor_data;

  assign move = !hold;

  rp_clock_gate u_stage_gate (
    .clk         (clk),
    .enable      (move || reset),
    .test_enable (scan_mode),
    .gated_clk   (stage_clock)
  );

  // B0 bucket register
  always_ff @(posedge stage_clock) begin
    if (reset) begin
      b0_valid <= 1'b0;
    end else begin
      b0_valid <= in_valid;
    end
  end

  always_ff @(posedge stage_clock) begin
    b0_config <= in_config;
    b0_operation <= in_operation;
    b0_bucket <= in_config ? in_bucket : in_path;
    b0_page <= in_page;
  end

  assign b0_row = b0_valid && !b0_config;
  assign b0_flush = b0_valid && b0_config && (b0_operation == 2'd3);

  // B1 state read
  assign b1_row = b1_valid && !b1_config;
  assign b1_writes = b1_row || (b1_valid && (b1_operation == 2'd2));

  always_ff @(posedge stage_clock) begin
    if (reset) begin
      b1_valid <= 1'b0;
    end else begin
      b1_valid <= b0_valid;
    end
  end

  // The macro returns the old word when the word is written at the read's own edge, which is
  // the write of the entry one ahead; that write is forwarded. Older writes are already visible.
  always_ff @(posedge stage_clock) begin
    b1_config <= b0_config;
    b1_operation <= b0_operation;
    b1_bucket <= b0_bucket;
    b1_page <= b0_page;
    b1_forward <= b1_writes && (b1_bucket == b0_bucket);
  end

  assign walk_read = walk_advance && !walk_bucket[8];
  assign read_even = !reset && (walk_active ? (walk_read && !walk_bucket[0]) : (move && b0_row && !b0_bucket[0]));
  assign read_odd = !reset && (walk_active ? (walk_read && walk_bucket[0]) : (move && b0_row && b0_bucket[0]));
  assign read_address = walk_active ? walk_bucket[7:1] : b0_bucket[7:1];

  rp_sram_1r1w_128x64 u_state_even (
    .clk           (clk),
    .read_enable   (read_even),
    .read_address  (read_address),
    .read_data     (even_data),
    .write_enable  (write_even),
    .write_address (write_address),
    .write_data    (write_data)
  );

  rp_sram_1r1w_128x64 u_state_odd (
    .clk           (clk),
    .read_enable   (read_odd),
    .read_address  (read_address),
    .read_data     (odd_data),
    .write_enable  (write_odd),
    .write_address (write_address),
    .write_data    (write_data)
  );

  // state update
  assign stored = b1_forward ? last_write : (b1_bucket[0] ? odd_data : even_data);
  assign stored_page = stored[63:38];
  assign stored_slot = stored[37:32];
  assign stored_count = stored[31:0];
  assign closing = stored_slot == 6'd63;
  assign row_state = {closing ? free_page : stored_page, stored_slot + 6'd1, stored_count + 32'd1};
  assign b1_state = b1_config ? {b1_page, 38'd0} : row_state;

  always_ff @(posedge stage_clock) begin
    last_write <= b1_state;
  end

  // state write, from the pipeline or the flush walk
  assign write_even = !reset && (walk_active ? (walk_process && !capture_bucket[0]) : (move && b1_writes && !b1_bucket[0]));
  assign write_odd = !reset && (walk_active ? (walk_process && capture_bucket[0]) : (move && b1_writes && b1_bucket[0]));
  assign write_address = walk_active ? capture_bucket[7:1] : b1_bucket[7:1];
  assign write_data = walk_active ? walk_state : b1_state;

  // B2 write address register
  always_ff @(posedge stage_clock) begin
    if (reset) begin
      b2_row <= 1'b0;
    end else begin
      b2_row <= b1_row;
    end
  end

  always_ff @(posedge stage_clock) begin
    b2_page <= stored_page;
    b2_slot <= stored_slot;
    b2_closes <= closing;
    b2_bucket <= b1_bucket;
  end

  assign row_read = b1_row;
  assign write_valid = b2_row;
  assign write_page = b2_page;
  assign write_slot = b2_slot;
  assign write_closes = b2_closes;
  assign rows_present = b0_row || b1_row || b2_row;

  // flush: wait until every row ahead has written its state and left the output
  assign flush_start = flush_pending && !b1_valid && !b2_row && output_empty;

  always_ff @(posedge clk) begin
    if (reset) begin
      flush_pending <= 1'b0;
      walk_active <= 1'b0;
    end else begin
      if (move && b0_flush) begin
        flush_pending <= 1'b1;
      end else if (flush_start) begin
        flush_pending <= 1'b0;
      end
      if (flush_start) begin
        walk_active <= 1'b1;
      end else if (walk_process && (capture_bucket == 8'd255)) begin
        walk_active <= 1'b0;
      end
    end
  end

  rp_clock_gate u_flush_page_gate (
    .clk         (clk),
    .enable      ((move && b0_flush) || reset),
    .test_enable (scan_mode),
    .gated_clk   (flush_page_clock)
  );

  always_ff @(posedge flush_page_clock) begin
    flush_page <= b0_page;
  end

  // walk: read a bucket, capture it, then close, clear and count it
  assign walk_advance = walk_active && (descriptor_count != 3'd4) && (page_count != 3'd0) && !output_full;
  assign walk_process = walk_advance && capture_valid;
  assign capture_page = capture_state[63:38];
  assign capture_slot = capture_state[37:32];
  assign walk_closes = capture_slot != 6'd0;
  assign walk_state = {walk_closes ? free_page : capture_page, 38'd0};

  rp_clock_gate u_walk_gate (
    .clk         (clk),
    .enable      (flush_start || walk_advance || reset),
    .test_enable (scan_mode),
    .gated_clk   (walk_clock)
  );

  always_ff @(posedge walk_clock) begin
    if (reset || flush_start) begin
      walk_bucket <= 9'd0;
      read_pending <= 1'b0;
      capture_valid <= 1'b0;
    end else begin
      walk_bucket <= walk_bucket + 9'(walk_read);
      read_pending <= walk_read;
      capture_valid <= read_pending;
    end
  end

  rp_clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (walk_advance || reset),
    .test_enable (scan_mode),
    .gated_clk   (capture_clock)
  );

  always_ff @(posedge capture_clock) begin
    read_bucket <= walk_bucket[7:0];
    capture_bucket <= read_bucket;
    capture_state <= read_bucket[0] ? odd_data : even_data;
  end

  assign count_mode = walk_active;
  assign count_valid = walk_process;
  assign count_bucket = capture_bucket;
  assign count_value = capture_state[31:0];
  assign count_page = flush_page;

  // free pages
  assign page_pop = walk_active ? (walk_process && walk_closes) : (move && b1_row && closing);

  rp_page_queue u_page_queue (
    .clk          (clk),
    .reset        (reset),
    .scan_mode    (scan_mode),
    .s_page_data  (s_page_data),
    .s_page_valid (s_page_valid),
    .s_page_ready (s_page_ready),
    .pop          (page_pop),
    .head         (free_page),
    .count        (page_count)
  );

  // descriptors; a row's waits for its write, a flushed page's is released at once
  assign descriptor_push = walk_active ? (walk_process && walk_closes) : (move && b2_row && b2_closes);
  assign descriptor_data = walk_active ? {capture_bucket, capture_page, capture_slot - 6'd1} : {b2_bucket, b2_page, 6'd63};

  rp_descriptor_queue u_descriptor_queue (
    .clk           (clk),
    .reset         (reset),
    .scan_mode     (scan_mode),
    .push          (descriptor_push),
    .push_data     (descriptor_data),
    .push_released (walk_active),
    .release_one   (release_descriptor),
    .m_desc_data   (m_desc_data),
    .m_desc_valid  (m_desc_valid),
    .m_desc_ready  (m_desc_ready),
    .count         (descriptor_count)
  );

endmodule
