// Link CRC-32

package rua_port_crc32;

  localparam logic [31:0] POLYNOMIAL = 32'h04C1_1DB7;

  // Unroll one 128-bit step, most significant bit first
  // Bits 127:0 of each row select data bits, bits 159:128 select old state bits.
  function automatic logic [31:0][159:0] step_masks();
    logic [31:0][159:0] state;
    logic [159:0] feedback;
    for (int j = 0; j < 32; j++) begin
      state[j] = 160'd1 << (128 + j);
    end
    for (int b = 127; b >= 0; b--) begin
      feedback = state[31] ^ (160'd1 << b);
      for (int j = 31; j > 0; j--) begin
        state[j] = POLYNOMIAL[j] ? (state[j-1] ^ feedback) : state[j-1];
      end
      state[0] = feedback;
    end
    return state;
  endfunction

  localparam logic [31:0][159:0] STEP = step_masks();

  // Fold the four header slices into one 32-bit mask per state bit
  function automatic logic [31:0][31:0] header_masks();
    logic [31:0][31:0] masks;
    for (int j = 0; j < 32; j++) begin
      masks[j] = STEP[j][31:0] ^ STEP[j][63:32] ^ STEP[j][95:64] ^ STEP[j][127:96];
    end
    return masks;
  endfunction

  localparam logic [31:0][31:0] HEADER = header_masks();

  // Apply the data half of a step
  function automatic logic [31:0] data_part(logic [127:0] data);
    logic [31:0] part;
    for (int j = 0; j < 32; j++) begin
      part[j] = ^(data & STEP[j][127:0]);
    end
    return part;
  endfunction

  // Apply the state half of a step
  function automatic logic [31:0] state_part(logic [31:0] crc);
    logic [31:0] part;
    for (int j = 0; j < 32; j++) begin
      part[j] = ^(crc & STEP[j][159:128]);
    end
    return part;
  endfunction

  // Apply the data half of a step to a header slice sent on all four lanes
  function automatic logic [31:0] header_part(logic [31:0] slice);
    logic [31:0] part;
    for (int j = 0; j < 32; j++) begin
      part[j] = ^(slice & HEADER[j]);
    end
    return part;
  endfunction

  // Step the all-ones preset once
  localparam logic [31:0] PRESET_PART = state_part(32'hFFFF_FFFF);

endpackage
