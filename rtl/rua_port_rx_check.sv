// Receive CRC check

module rua_port_rx_check
  import rua_port_crc32::*;
(
  input  logic         core_clk,
  input  logic         link_rst_n,
  input  logic         word_header,
  input  logic         word_update,
  input  logic         word_trailer,
  input  logic         word_abort,
  input  logic [127:0] word,
  output logic         checked_header,
  output logic         checked_update,
  output logic         checked_trailer,
  output logic         checked_abort,
  output logic         checked_good,
  output logic [127:0] checked_word
);

  logic [31:0]  data_step;
  logic         crc_header;
  logic         crc_update;
  logic         crc_trailer;
  logic         crc_abort;
  logic [127:0] crc_word;
  logic [31:0]  crc;

  // Step the CRC, preset to all ones at the header and with the trailer's crc field taken as zero
  assign data_step = data_part(word_trailer ? {word[127:32], 32'd0} : word);

  always_ff @(posedge core_clk) begin
    if (word_header) begin
      crc <= PRESET_PART ^ data_step;
    end else if (word_update || word_trailer) begin
      crc <= state_part(crc) ^ data_step;
    end
  end

  always_ff @(posedge core_clk) begin
    if (word_header || word_update || word_trailer) begin
      crc_word <= word;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!link_rst_n) begin
      crc_header <= 1'b0;
      crc_update <= 1'b0;
      crc_trailer <= 1'b0;
      crc_abort <= 1'b0;
    end else begin
      crc_header <= word_header;
      crc_update <= word_update;
      crc_trailer <= word_trailer;
      crc_abort <= word_abort;
    end
  end

  // Compare with the trailer's crc field
  always_ff @(posedge core_clk) begin
    if (!link_rst_n) begin
      checked_header <= 1'b0;
      checked_update <= 1'b0;
      checked_trailer <= 1'b0;
      checked_abort <= 1'b0;
      checked_good <= 1'b0;
    end else begin
      checked_header <= crc_header;
      checked_update <= crc_update;
      checked_trailer <= crc_trailer;
      checked_abort <= crc_abort;
      checked_good <= crc_trailer && crc == crc_word[31:0];
    end
  end

  always_ff @(posedge core_clk) begin
    if (crc_header || crc_update || crc_trailer) begin
      checked_word <= crc_word;
    end
  end

endmodule
