// Flags a change of value between rising edges of clk while rst_n is high.
module sla_edge_check #(
  parameter int WIDTH = 1
) (
  input logic clk,
  input logic rst_n,
  input logic [WIDTH-1:0] value
);

  realtime edge_time = -1.0;

  always @(posedge clk) edge_time = $realtime;

  always @(value) begin
    if (rst_n === 1'b1 && edge_time >= 0.0 && $realtime != edge_time) begin
      $display("BENCH FAIL: %m changed to %h at %0.3f ns, between clock edges", value, $realtime);
      $error("%m changed between clock edges");
    end
  end

endmodule

// The flops that carry a register access across change only at their own clock edges, or when their own domain's
// reset clears them, so no write is cut inside a cycle.
bind sla_regs sla_edge_check #(.WIDTH(75)) u_access_edges (
  .clk(clk),
  .rst_n(rst_n),
  .value({captured, ack_level, local_we, local_addr, local_wdata, access_rdata})
);

bind sla_reg_if sla_edge_check #(.WIDTH(42)) u_access_edges (
  .clk(reg_clk),
  .rst_n(reg_rst_n),
  .value({req_level, access_we, access_addr, access_wdata})
);
