// Tag row memory of one bank, five macros side by side.
module sla_tag_ram (
  input  logic clk,
  input  logic test_mode,
  input  logic enable,
  input  logic write,
  input  logic [8:0] address,
  input  logic [319:0] write_row,
  output logic [319:0] read_row
);

  logic macro_enable;
  logic [319:0] macro_row;

  // MACROS
  assign macro_enable = enable && !test_mode;

  for (genvar m = 0; m < 5; m++) begin : g_macro
    sla_sram u_sram (
      .clk(clk),
      .enable(macro_enable),
      .write(write),
      .address(address),
      .write_data(write_row[64*m+:64]),
      .read_data(macro_row[64*m+:64])
    );
  end

  // READ CAPTURE
  always_ff @(posedge clk) begin
    read_row <= macro_row;
  end

endmodule
