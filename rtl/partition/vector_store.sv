// ============================================================================
// vector_store.sv
// Vector memories of the four banks
// ============================================================================

module vector_store
  import gemv_package::*;
(
  input  logic         clock,
  input  logic         reset_n,
  input  logic         scan_enable,
  input  logic         write_valid,
  input  logic [7:0]   write_address,
  input  logic [255:0] write_data,
  input  logic         read_valid,
  input  logic         read_row_b,
  input  logic [7:0]   read_address,
  output logic [255:0] vector_word,
  input  logic         bist_select,
  input  logic         bist_chip_enable,
  input  logic         bist_write_enable,
  input  logic [7:0]   bist_address,
  input  logic         bist_write_data,
  output logic [255:0] read_data
);

  logic         read_needed;
  logic         fresh;
  logic [7:0]   held_address;
  logic         held_valid;
  logic         chip_enable;
  logic [7:0]   address;
  logic [255:0] held_word;
  logic         held_clock;

  // Read selection
  // A row B beat reuses the word that its row A beat fetched, so a pair costs
  // one SRAM read. A strobe whose column differs from the held word still
  // reads, which keeps any strobe order exact.
  assign read_needed = read_valid && (!read_row_b || !held_valid || (read_address != held_address));
  assign chip_enable = write_valid || read_needed;
  assign address     = write_valid ? write_address : read_address;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      fresh      <= 1'b0;
      held_valid <= 1'b0;
    end else begin
      fresh      <= read_needed && !write_valid;
      held_valid <= !write_valid && (held_valid || read_needed);
    end
  end

  always_ff @(posedge clock) begin
    if (read_needed) begin
      held_address <= read_address;
    end
  end

  // Memories
  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    sram_256x64 u_sram (
      .clock             (clock),
      .chip_enable       (chip_enable),
      .write_enable      (write_valid),
      .address           (address),
      .write_data        (write_data[64*bank +: 64]),
      .read_data         (read_data[64*bank +: 64]),
      .bist_select       (bist_select),
      .bist_chip_enable  (bist_chip_enable),
      .bist_write_enable (bist_write_enable),
      .bist_address      (bist_address),
      .bist_write_data   (bist_write_data)
    );
  end

  // Held word for the row B beat
  clock_gate u_held_gate (
    .clock       (clock),
    .enable      (fresh),
    .test_enable (scan_enable),
    .gated_clock (held_clock)
  );

  always_ff @(posedge held_clock) begin
    held_word <= read_data;
  end

  assign vector_word = fresh ? read_data : held_word;

  // Registers may start at any value, so the checks below wait until this
  // module's reset has been seen
  logic reset_seen = 1'b0;

  always_ff @(posedge clock) begin
    if (!reset_n)
      reset_seen <= 1'b1;
  end

  // Writes and strobes never overlap
  always_ff @(posedge clock) begin
    if (reset_seen && reset_n) begin
      assert (!(write_valid && read_valid))
        else $error("vector write during a strobe");
    end
  end

endmodule
