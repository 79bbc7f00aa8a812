// Window strip banks of the previous source and encoded frames with their read registers.
module vqe_window_buffer (
  input  logic         clk,
  input  logic         test_enable,        // scan_en
  input  logic         source_read_clk,    // gated, open the cycle after a source read
  input  logic         encoded_read_clk,   // gated, open the cycle after an encoded read
  input  logic         read,
  input  logic         read_encoded,
  input  logic [4:0]   read_row,
  input  logic [3:0]   left_sequence,
  input  logic [2:0]   right_slot,
  input  logic         write,
  input  logic         write_encoded,
  input  logic [3:0]   write_sequence,
  input  logic [4:0]   write_row,
  input  logic [127:0] write_data,
  output logic [127:0] source_even_word,
  output logic [127:0] source_odd_word,
  output logic [127:0] encoded_even_word,
  output logic [127:0] encoded_odd_word
);

  // BANK ACCESS
  // Bank index {encoded, parity}: S0, S1, E0, E1. Strip s sits in bank s mod 2
  // at word ((s div 2) mod 8) * 32 + row. The two strips of a window have
  // different parity, so each bank of the searched frame serves one of them.
  logic [3:0]        bank_ce;
  logic [3:0]        bank_we;
  logic [3:0][7:0]   bank_address;
  logic [3:0][127:0] bank_rdata;

  for (genvar b = 0; b < 4; b++) begin : g_access
    localparam logic BANK_ENCODED = b[1];
    localparam logic BANK_PARITY = b[0];

    logic       bank_read;
    logic       bank_write;
    logic [7:0] read_address;

    assign bank_read = read && (read_encoded == BANK_ENCODED);
    assign bank_write = write && (write_encoded == BANK_ENCODED) && (write_sequence[0] == BANK_PARITY);
    assign read_address = (left_sequence[0] == BANK_PARITY) ? {left_sequence[3:1], read_row} : {right_slot, read_row};

    assign bank_ce[b] = bank_read || bank_write;
    assign bank_we[b] = bank_write;
    assign bank_address[b] = bank_write ? {write_sequence[3:1], write_row} : read_address;
  end

  // BANKS
  vqe_sram_256x128 u_bank_s0 (
    .clk         (clk),
    .test_enable (test_enable),
    .ce          (bank_ce[0]),
    .we          (bank_we[0]),
    .addr        (bank_address[0]),
    .wdata       (write_data),
    .rdata       (bank_rdata[0])
  );

  vqe_sram_256x128 u_bank_s1 (
    .clk         (clk),
    .test_enable (test_enable),
    .ce          (bank_ce[1]),
    .we          (bank_we[1]),
    .addr        (bank_address[1]),
    .wdata       (write_data),
    .rdata       (bank_rdata[1])
  );

  vqe_sram_256x128 u_bank_e0 (
    .clk         (clk),
    .test_enable (test_enable),
    .ce          (bank_ce[2]),
    .we          (bank_we[2]),
    .addr        (bank_address[2]),
    .wdata       (write_data),
    .rdata       (bank_rdata[2])
  );

  vqe_sram_256x128 u_bank_e1 (
    .clk         (clk),
    .test_enable (test_enable),
    .ce          (bank_ce[3]),
    .we          (bank_we[3]),
    .addr        (bank_address[3]),
    .wdata       (write_data),
    .rdata       (bank_rdata[3])
  );

  // READ REGISTERS
  // Each sits beside its macro and is clocked only after a read of its frame,
  // so the macro output is never sampled after a write or an idle cycle.
  always_ff @(posedge source_read_clk) begin
    source_even_word <= bank_rdata[0];
    source_odd_word <= bank_rdata[1];
  end

  always_ff @(posedge encoded_read_clk) begin
    encoded_even_word <= bank_rdata[2];
    encoded_odd_word <= bank_rdata[3];
  end

endmodule
