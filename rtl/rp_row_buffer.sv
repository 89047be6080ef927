module rp_row_buffer (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_mode,
  input  logic         hold,
  input  logic         write,
  input  logic [511:0] write_data,
  input  logic         read,
  output logic [511:0] read_data
);

  logic         move;
  logic         write_access;
  logic         read_access;
  logic         slot_clock;
  logic [6:0]   write_slot;
  logic [6:0]   read_slot;
  (* keep *) logic read_bank_0;
  (* keep *) logic read_bank_1;
  (* keep *) logic read_bank_2;
  (* keep *) logic read_bank_3;
  logic         even_enable;
  logic         even_write;
  logic [5:0]   even_address;
  logic [511:0] even_data;
  logic         odd_enable;
  logic         odd_write;
  logic [5:0]   odd_address;
  logic [511:0] odd_data;

  assign move = !hold;
  assign write_access = move && !reset && write;
  assign read_access = move && !reset && read;

  // The read slot trails the write slot by 7, an odd distance, so the write and the aligned read
  // always fall into different banks. Both slots move on every moving edge, bubbles included.
  rp_clock_gate u_slot_gate (
    .clk         (clk),
    .enable      (move || reset),
    .test_enable (scan_mode),
    .gated_clk   (slot_clock)
  );

  always_ff @(posedge slot_clock) begin
    if (reset) begin
      write_slot <= 7'd7;
      read_slot <= 7'd0;
    end else begin
      write_slot <= write_slot + 7'd1;
      read_slot <= read_slot + 7'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (write_access && read_access) begin
      assert (write_slot[0] != read_slot[0]);
    end
  end

  // bank selection, bit 0 of the slot
  assign even_write = write_access && !write_slot[0];
  assign even_enable = even_write || (read_access && !read_slot[0]);
  assign even_address = write_slot[0] ? read_slot[6:1] : write_slot[6:1];
  assign odd_write = write_access && write_slot[0];
  assign odd_enable = odd_write || (read_access && read_slot[0]);
  assign odd_address = write_slot[0] ? write_slot[6:1] : read_slot[6:1];

  rp_sram_sp_64x256 u_even_lo (
    .clk          (clk),
    .enable       (even_enable),
    .write_enable (even_write),
    .address      (even_address),
    .write_data   (write_data[255:0]),
    .read_data    (even_data[255:0])
  );

  rp_sram_sp_64x256 u_even_hi (
    .clk          (clk),
    .enable       (even_enable),
    .write_enable (even_write),
    .address      (even_address),
    .write_data   (write_data[511:256]),
    .read_data    (even_data[511:256])
  );

  rp_sram_sp_64x256 u_odd_lo (
    .clk          (clk),
    .enable       (odd_enable),
    .write_enable (odd_write),
    .address      (odd_address),
    .write_data   (write_data[255:0]),
    .read_data    (odd_data[255:0])
  );

  rp_sram_sp_64x256 u_odd_hi (
    .clk          (clk),
    .enable       (odd_enable),
    .write_enable (odd_write),
    .address      (odd_address),
    .write_data   (write_data[511:256]),
    .read_data    (odd_data[511:256])
  );

  // bank of the last read, one copy for each 128-bit slice of the read mux
  // a single register for all 512 bits was the worst setup path at sign-off, through a chain of six
  // buffers (runs/042); keep stops synthesis from merging the copies
  (* keep *)
  always_ff @(posedge clk) begin
    if (read_access) begin
      read_bank_0 <= read_slot[0];
    end
  end

  (* keep *)
  always_ff @(posedge clk) begin
    if (read_access) begin
      read_bank_1 <= read_slot[0];
    end
  end

  (* keep *)
  always_ff @(posedge clk) begin
    if (read_access) begin
      read_bank_2 <= read_slot[0];
    end
  end

  (* keep *)
  always_ff @(posedge clk) begin
    if (read_access) begin
      read_bank_3 <= read_slot[0];
    end
  end

  assign read_data[127:0] = read_bank_0 ? odd_data[127:0] : even_data[127:0];
  assign read_data[255:128] = read_bank_1 ? odd_data[255:128] : even_data[255:128];
  assign read_data[383:256] = read_bank_2 ? odd_data[383:256] : even_data[383:256];
  assign read_data[511:384] = read_bank_3 ? odd_data[511:384] : even_data[511:384];

endmodule
