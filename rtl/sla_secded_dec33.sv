// Extended Hamming decoder of a 33-bit tag way with its seven check bits.
module sla_secded_dec33 (
  input  logic [32:0] data,
  input  logic [6:0] check,
  output logic [32:0] corrected,
  output logic single_error,
  output logic double_error
);

  // CODE LAYOUT
  function automatic int data_position(input int index);
    int count;
    int position;
    count = 0;
    position = 0;
    for (int candidate = 3; candidate < 64; candidate++) begin
      if ((candidate & (candidate - 1)) != 0) begin
        if (count == index) begin
          position = candidate;
        end
        count++;
      end
    end
    return position;
  endfunction

  function automatic logic [32:0] check_mask(input int bit_index);
    logic [32:0] mask;
    for (int index = 0; index < 33; index++) begin
      mask[index] = ((data_position(index) >> bit_index) & 1) != 0;
    end
    return mask;
  endfunction

  // SYNDROME AND PARITY
  logic [5:0] syndrome;
  logic parity;

  for (genvar k = 0; k < 6; k++) begin : g_syndrome
    localparam logic [32:0] MASK = check_mask(k);
    assign syndrome[k] = check[k] ^ (^(data & MASK));
  end

  assign parity = ^{data, check};
  assign single_error = parity;
  assign double_error = !parity && (syndrome != 6'd0);

  // CORRECTION
  for (genvar i = 0; i < 33; i++) begin : g_correct
    localparam logic [5:0] POSITION = 6'(data_position(i));
    assign corrected[i] = data[i] ^ (parity && (syndrome == POSITION));
  end

endmodule
