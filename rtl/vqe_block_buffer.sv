// Current-block buffer of four 16-row slots with its read register.
module vqe_block_buffer (
  input  logic         clk,
  input  logic         test_enable,    // scan_en
  input  logic         read_clk,       // gated, open the cycle after a read
  input  logic         rst,
  input  logic         read,
  input  logic [1:0]   read_slot,
  input  logic [3:0]   read_row,
  input  logic [4:0]   read_pass,
  input  logic         read_source,    // read belongs to the source search
  input  logic         write,
  input  logic [1:0]   write_slot,
  input  logic [3:0]   write_row,
  input  logic [255:0] write_data,
  output logic [255:0] block_word,     // [127:0] source row, [255:128] encoded row
  output logic         sw_valid,
  output logic [4:0]   sw_pass,
  output logic [3:0]   sw_row
);

  // MACRO
  logic [255:0] rdata;

  vqe_sram_64x256 u_sram (
    .clk         (clk),
    .test_enable (test_enable),
    .ce          (read || write),
    .we          (write),
    .addr        (write ? {write_slot, write_row} : {read_slot, read_row}),
    .wdata       (write_data),
    .rdata       (rdata)
  );

  // READ REGISTER
  always_ff @(posedge read_clk) begin
    block_word <= rdata;
  end

  // STRUCTURAL WORD TAG
  logic       read_valid_1;
  logic [4:0] read_pass_1;
  logic [3:0] read_row_1;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_valid_1 <= 1'b0;
      sw_valid <= 1'b0;
    end else begin
      read_valid_1 <= read && read_source;
      sw_valid <= read_valid_1;
    end
  end

  always_ff @(posedge clk) begin
    read_pass_1 <= read_pass;
    read_row_1 <= read_row;
    sw_pass <= read_pass_1;
    sw_row <= read_row_1;
  end

endmodule
