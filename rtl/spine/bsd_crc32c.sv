// CRC-32C byte step

module bsd_crc32c (
  input  logic [31:0] state,
  input  logic [63:0] data,
  input  logic [3:0]  count,
  output logic [31:0] next
);

  // Return the CRC register after a 64-bit vector holding a single one at
  // position index, starting from zero. Bit 0 of byte 0 goes in first.
  function automatic logic [31:0] unit_response(int unsigned index);
    logic [31:0] register;
    register = '0;
    for (int unsigned position = 0; position < 64; position++) begin
      if (register[0] ^ (position == index)) begin
        register = (register >> 1) ^ 32'h82F63B78;
      end else begin
        register = register >> 1;
      end
    end
    return register;
  endfunction

  // Collect the inputs that feed one output bit.
  function automatic logic [63:0] output_row(logic [4:0] out_bit);
    logic [63:0] row;
    logic [31:0] response;
    for (int unsigned index = 0; index < 64; index++) begin
      response = unit_response(index);
      row[index] = response[out_bit];
    end
    return row;
  endfunction

  logic [63:0] byte_enable;
  logic [63:0] merged;
  logic [63:0] aligned;
  logic [31:0] folded;
  logic [31:0] remainder;
  logic [3:0]  pad_bytes;

  // keep only the valid bytes
  always_comb begin
    for (int k = 0; k < 8; k++) begin
      byte_enable[8*k +: 8] = (k < count) ? 8'hFF : 8'h00;
    end
  end

  // The register is folded into the first four message bytes. Leading zero
  // bytes leave a zero register unchanged, so the message is moved to the end
  // of the 8-byte vector and one fixed matrix serves every byte count.
  assign merged = (data & byte_enable) ^ {32'h0, state};
  assign pad_bytes = 4'd8 - count;
  assign aligned = merged << {pad_bytes, 3'b000};

  // apply the fixed 8-byte matrix
  for (genvar out_bit = 0; out_bit < 32; out_bit++) begin : g_fold
    localparam logic [63:0] ROW = output_row(5'(out_bit));
    assign folded[out_bit] = ^(aligned & ROW);
  end

  // carry register bytes that no message byte consumed
  assign remainder = (count < 4'd4) ? (state >> {count[1:0], 3'b000}) : 32'h0;

  assign next = folded ^ remainder;

endmodule
