// Extended Hamming decoder of a 64-bit line word with its check byte.
module sla_secded_dec64 (
  input  logic [63:0] data,
  input  logic [7:0] check,
  output logic [63:0] corrected,
  output logic single_error,
  output logic double_error
);

  // CODE LAYOUT
  function automatic int data_position(input int index);
    int count;
    int position;
    count = 0;
    position = 0;
    for (int candidate = 3; candidate < 128; candidate++) begin
      if ((candidate & (candidate - 1)) != 0) begin
        if (count == index) begin
          position = candidate;
        end
        count++;
      end
    end
    return position;
  endfunction

  function automatic logic [63:0] check_mask(input int bit_index);
    logic [63:0] mask;
    for (int index = 0; index < 64; index++) begin
      mask[index] = ((data_position(index) >> bit_index) & 1) != 0;
    end
    return mask;
  endfunction

  // SYNDROME AND PARITY
  logic [6:0] syndrome;
  logic parity;

  for (genvar k = 0; k < 7; k++) begin : g_syndrome
    localparam logic [63:0] MASK = check_mask(k);
    assign syndrome[k] = check[k] ^ (^(data & MASK));
  end

  assign parity = ^{data, check};
  assign single_error = parity;
  assign double_error = !parity && (syndrome != 7'd0);

  // CORRECTION
  for (genvar i = 0; i < 64; i++) begin : g_correct
    localparam logic [6:0] POSITION = 7'(data_position(i));
    assign corrected[i] = data[i] ^ (parity && (syndrome == POSITION));
  end

endmodule
