// Extended Hamming check byte of a 64-bit line word.
module sla_secded_enc64 (
  input  logic [63:0] data,
  output logic [7:0] check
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

  // CHECK BITS
  for (genvar k = 0; k < 7; k++) begin : g_check
    localparam logic [63:0] MASK = check_mask(k);
    assign check[k] = ^(data & MASK);
  end

  // OVERALL PARITY
  assign check[7] = ^{data, check[6:0]};

endmodule
