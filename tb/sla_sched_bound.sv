// Flags a scheduler port that takes part in the line reads and is passed over a fourth time since its last read.
module sla_sched_bound (
  input logic clk,
  input logic rst_n,
  input logic [3:0] eligible,
  input logic [3:0] serve
);

  logic [3:0][1:0] passes;             // clocks taken part in and passed over since the last read

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      passes <= '0;
    end else begin
      for (int core = 0; core < 4; core++) begin
        if (serve[core]) begin
          passes[core] <= '0;
        end else if (eligible[core] && passes[core] != 2'd3) begin
          passes[core] <= passes[core] + 2'd1;
        end
      end
    end
  end

  for (genvar core = 0; core < 4; core++) begin : g_port
    assert property (@(posedge clk) disable iff (!rst_n) !(eligible[core] && !serve[core] && passes[core] == 2'd3))
      else begin
        $display("BENCH FAIL: %m: port %0d passed over a fourth time since its last read at %0t", core, $time);
        $error("port %0d passed over a fourth time", core);
      end
  end

endmodule

// Each port of the scheduler is served within four of the clocks in which it takes part.
bind sla_sched sla_sched_bound u_read_bound (
  .clk(clk),
  .rst_n(rst_n),
  .eligible(eligible),
  .serve(serve)
);
