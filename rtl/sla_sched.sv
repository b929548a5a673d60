// Slot budget scheduler with per-core delivery queues and one line read per clock.
module sla_sched #(
  parameter int MERGE_ENTRIES = 32,
  parameter int INDEX_BITS = $clog2(MERGE_ENTRIES)
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  // SLOT TABLE
  input  logic [7:0] slot_length,
  input  logic [3:0] last_slot,
  input  logic [15:0][15:0] slot_budget,

  // NEW MESSAGE
  input  logic new_valid,
  input  logic new_alloc,
  input  logic [INDEX_BITS-1:0] new_index,
  input  logic [3:0] new_targets,
  output logic [3:0] direct,           // staged line goes straight to these ports at this edge
  output logic [3:0][INDEX_BITS-1:0] queue_last,

  // READ PORT
  output logic [MERGE_ENTRIES-1:0] read_select,
  output logic [INDEX_BITS-1:0] read_index,
  output logic [3:0] read_load,
  output logic read_taken,             // a port took the line read in the last clock

  // CORE PORTS
  output logic [3:0] port_allowed,
  input  logic [3:0] port_accept,
  input  logic [3:0] port_start,
  input  logic [3:0] port_free_soon,
  input  logic [3:0] port_unstarted,
  input  logic [3:0] port_empty
);

  localparam int ME = MERGE_ENTRIES;

  logic [7:0] slot_clock;
  logic [3:0] slot;
  logic slot_start;                    // the coming edge starts a slot
  logic [3:0] slot_next;
  logic [3:0] slot_after;
  logic [3:0] slot_following;
  logic [7:0] slot_clock_next;
  logic [3:0][3:0] budget;
  logic [3:0][3:0] next_budget;
  logic [3:0][3:0] budget_now;
  logic [3:0] credit;
  wire [3:0][2**INDEX_BITS-1:0][INDEX_BITS-1:0] queue;
  logic [3:0][INDEX_BITS:0] head_pointer;      // wrap bit on top
  logic [3:0][INDEX_BITS:0] tail_pointer;
  logic [3:0] queued;
  logic [3:0][INDEX_BITS-1:0] head;
  logic [3:0] push;
  logic [3:0] pop;
  logic [3:0] eligible;
  logic [3:0] serve;
  logic [5:0] order;                   // one bit per pair of ports, set while the lower port goes first
  logic [5:0] order_next;
  logic [3:0][3:0] ahead_of;           // the ports that go before each port
  logic [3:0] chosen;
  logic found;
  logic [INDEX_BITS-1:0] pick;

  // SLOT WALK
  // After reset the walk spends one slot length at zero budget, then begins at slot 0.
  assign slot_next = (slot >= last_slot) ? 4'd0 : slot + 4'd1;
  assign slot_after = slot_start ? slot_next : slot;
  assign slot_following = (slot_after >= last_slot) ? 4'd0 : slot_after + 4'd1;
  assign slot_clock_next = slot_start ? 8'd0 : slot_clock + 8'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_clock <= '0;
      slot <= 4'd15;
      slot_start <= 1'b0;
      next_budget <= '0;
    end else begin
      slot_clock <= slot_clock_next;
      slot <= slot_after;
      slot_start <= slot_clock_next >= slot_length;
      next_budget <= slot_budget[slot_following];
    end
  end

  // BUDGETS
  for (genvar core = 0; core < 4; core++) begin : g_budget
    assign budget_now[core] = slot_start ? next_budget[core] : budget[core];
    assign port_allowed[core] = budget_now[core] != 4'd0;
    assign credit[core] = budget_now[core] > 4'(port_unstarted[core]);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        budget[core] <= '0;
      end else begin
        budget[core] <= budget_now[core] - 4'(port_start[core]);
      end
    end
  end

  // DELIVERY QUEUES
  for (genvar core = 0; core < 4; core++) begin : g_queue
    logic [INDEX_BITS:0] head_step;
    logic [INDEX_BITS:0] tail_step;

    // A queue holds up to MERGE_ENTRIES indices, and a size that is no power of two wraps early.
    if (ME == 2 ** INDEX_BITS) begin : g_binary
      assign head_step = head_pointer[core] + 1'b1;
      assign tail_step = tail_pointer[core] + 1'b1;
    end else begin : g_wrap
      assign head_step = (head_pointer[core][INDEX_BITS-1:0] == INDEX_BITS'(ME - 1)) ? {!head_pointer[core][INDEX_BITS], INDEX_BITS'(0)} : head_pointer[core] + 1'b1;
      assign tail_step = (tail_pointer[core][INDEX_BITS-1:0] == INDEX_BITS'(ME - 1)) ? {!tail_pointer[core][INDEX_BITS], INDEX_BITS'(0)} : tail_pointer[core] + 1'b1;
    end

    assign queued[core] = head_pointer[core] != tail_pointer[core];
    assign direct[core] = new_valid && new_targets[core] && !queued[core] && port_empty[core] && port_allowed[core];
    assign push[core] = new_alloc && new_targets[core] && !direct[core];
    assign pop[core] = read_load[core] && port_accept[core];
    assign head[core] = queue[core][head_pointer[core][INDEX_BITS-1:0]];

    // QUEUE ENTRIES
    // An entry loads only when an index is pushed into it, so it takes its clock through a gate that
    // opens in that cycle alone.
    for (genvar entry = 0; entry < ME; entry++) begin : g_entry
      logic entry_clk;
      logic [INDEX_BITS-1:0] index;

      sla_clock_gate u_gate (
        .clk(clk),
        .enable(push[core] && tail_pointer[core][INDEX_BITS-1:0] == INDEX_BITS'(entry)),
        .test_enable(scan_en),
        .gated_clk(entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        index <= new_index;
      end

      assign queue[core][entry] = index;
    end

    // Spare entries of a queue whose size is no power of two read as zero. The pointers never reach them, but
    // a read that is defined for every pointer value lets equivalence relate the order of the ports.
    for (genvar entry = ME; entry < 2 ** INDEX_BITS; entry++) begin : g_spare
      assign queue[core][entry] = '0;
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        head_pointer[core] <= '0;
        tail_pointer[core] <= '0;
        queue_last[core] <= '0;
      end else begin
        if (pop[core]) begin
          head_pointer[core] <= head_step;
        end
        if (push[core]) begin
          tail_pointer[core] <= tail_step;
          queue_last[core] <= new_index;
        end
      end
    end
  end

  // SELECTION
  // A port takes part while its line register has two beats or fewer left, so the next line lands as the
  // last beat leaves. A port whose core holds a full line register refused its last read and stays out
  // until a beat moves.
  for (genvar core = 0; core < 4; core++) begin : g_eligible
    assign eligible[core] = queued[core] && !read_load[core] && port_free_soon[core] && credit[core];
  end

  // The ports stand in the order of their last read. A port that takes part and is passed over stays ahead
  // of every port served, so it is passed over at most three times before its read. Ports whose cores stall
  // stay out, so they take no reads from the ports that can use them.
  always_comb begin
    int pair;
    pair = 0;
    ahead_of = '0;
    for (int first = 0; first < 4; first++) begin
      for (int second = first + 1; second < 4; second++) begin
        ahead_of[second][first] = order[pair];
        ahead_of[first][second] = !order[pair];
        pair++;
      end
    end
  end

  for (genvar core = 0; core < 4; core++) begin : g_chosen
    assign chosen[core] = eligible[core] && !(|(eligible & ahead_of[core]));
  end

  assign found = |eligible;

  always_comb begin
    pick = '0;
    for (int core = 0; core < 4; core++) begin
      pick = pick | (head[core] & {INDEX_BITS{chosen[core]}});
    end
  end

  for (genvar core = 0; core < 4; core++) begin : g_serve
    assign serve[core] = eligible[core] && head[core] == pick;
  end

  // Served ports go behind the others, in their own order.
  always_comb begin
    int pair;
    pair = 0;
    order_next = order;
    for (int first = 0; first < 4; first++) begin
      for (int second = first + 1; second < 4; second++) begin
        if (serve[first] != serve[second]) begin
          order_next[pair] = serve[second];
        end
        pair++;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      order <= '1;
      read_load <= '0;
      read_select <= '0;
      read_index <= '0;
      read_taken <= 1'b0;
    end else begin
      read_load <= serve;
      read_index <= pick;
      read_taken <= |(read_load & port_accept);
      for (int entry = 0; entry < ME; entry++) begin
        read_select[entry] <= found && pick == INDEX_BITS'(entry);
      end
      order <= order_next;
    end
  end

endmodule
