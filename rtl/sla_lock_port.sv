// Lock command port of one core with a two-entry queue and completion return.
module sla_lock_port #(
  parameter int MERGE_ENTRIES = 32
) (
  input  logic clk,
  input  logic rst_n,
  input  logic accept_enable,

  // LOCK PINS OF THE CORE
  input  logic lk_valid,
  output logic lk_ready,
  input  logic lk_unlock,
  input  logic [33:0] lk_addr,
  output logic lk_done,
  output logic [1:0] lk_status,

  // COMMAND TOWARD THE BANKS
  output logic req_valid,
  output logic req_unlock,
  output logic [33:0] req_line,
  input  logic req_pop,

  // RESULT FROM THE BANKS
  input  logic resp_valid,
  input  logic [1:0] resp_status,
  input  logic [MERGE_ENTRIES-1:0] resp_wait,
  input  logic [MERGE_ENTRIES-1:0] entry_release
);

  // COMMAND QUEUE
  logic [1:0] count;
  logic write_pointer;
  logic read_pointer;
  logic [1:0] entry_unlock;
  logic [1:0][33:0] entry_line;
  logic push;
  logic finish;

  assign lk_ready = accept_enable && count != 2'd2;
  assign push = lk_valid && lk_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= '0;
      write_pointer <= 1'b0;
      read_pointer <= 1'b0;
    end else begin
      count <= count + 2'(push) - 2'(finish);
      if (push) begin
        write_pointer <= !write_pointer;
      end
      if (finish) begin
        read_pointer <= !read_pointer;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      entry_unlock[write_pointer] <= lk_unlock;
      entry_line[write_pointer] <= lk_addr;
    end
  end

  // COMMAND IN FLIGHT
  // The head stays in the queue from its issue until its done, so one command is in flight at a time.
  logic issued;
  logic responded;
  logic [MERGE_ENTRIES-1:0] wait_set;
  logic [MERGE_ENTRIES-1:0] remaining;

  assign req_valid = count != 2'd0 && !issued;
  assign req_unlock = entry_unlock[read_pointer];
  assign req_line = entry_line[read_pointer];

  // An unlock is done once every entry queued before it for the line has been released.
  assign remaining = (responded ? wait_set : resp_wait) & ~entry_release;
  assign finish = issued && (responded || resp_valid) && remaining == '0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issued <= 1'b0;
      responded <= 1'b0;
      lk_done <= 1'b0;
      lk_status <= '0;
    end else begin
      lk_done <= finish;
      if (finish) begin
        issued <= 1'b0;
        responded <= 1'b0;
      end else if (req_pop) begin
        issued <= 1'b1;
      end else if (resp_valid) begin
        responded <= 1'b1;
      end
      if (resp_valid) begin
        lk_status <= resp_status;
      end
    end
  end

  always_ff @(posedge clk) begin
    wait_set <= remaining;
  end

  // CHECKS
  assert property (@(posedge clk) disable iff (!rst_n) !req_pop || req_valid);
  assert property (@(posedge clk) disable iff (!rst_n) !resp_valid || (issued && !responded));

endmodule
