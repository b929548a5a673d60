// Extended Hamming check bits of a 33-bit tag way.
module sla_secded_enc33 (
  input  logic [32:0] data,
  output logic [6:0] check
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

  // CHECK BITS
  for (genvar k = 0; k < 6; k++) begin : g_check
    localparam logic [32:0] MASK = check_mask(k);
    assign check[k] = ^(data & MASK);
  end

  // OVERALL PARITY
  assign check[6] = ^{data, check[5:0]};

endmodule
