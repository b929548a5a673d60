// One merge-buffer entry holding a queued core message and its byte-merged line.
module sla_merge_entry (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  // WRITE FROM THE DECISION
  input  logic alloc,                  // new message takes this entry
  input  logic merge,                  // update merges into this entry
  input  logic [1:0] new_kind,
  input  logic [33:0] new_line,
  input  logic [3:0] new_targets,
  input  logic new_closed,             // some target port loaded the line directly
  input  logic [255:0] new_data,
  input  logic [31:0] new_mask,
  input  logic [3:0] new_poison,
  input  logic [3:0] new_full,         // write carries all eight bytes of the word

  // DELIVERY
  input  logic read_select,
  input  logic read_taken,             // a port took the line read in the last clock
  input  logic [3:0] done,             // target cores that took the last beat
  input  logic [3:0] tail,             // entry is the last one queued for the core

  // MATCH
  input  logic [33:0] query_line,
  output logic valid,
  output logic query_hit,
  output logic merge_ok,
  output logic [3:0] keep,             // remaining targets after this edge, without allocation

  // READ PORT
  output logic [1:0] read_kind,
  output logic [33:0] read_line,
  output logic [255:0] read_data,
  output logic [31:0] read_mask,
  output logic [3:0] read_poison
);

  import sla_pkg::*;

  logic [3:0] remaining;
  logic closed;
  logic reading;                       // line was read in the last clock
  logic close;
  logic [1:0] kind;
  logic [33:0] line;
  logic [3:0] targets;
  logic [31:0] mask;
  logic [3:0] poison;
  logic write;
  logic [31:0] lane_enable;
  logic [31:0] lane_clk;
  logic tail_ok;

  // STATE
  // The entry closes when a port takes its line. A read that every port refused leaves it open.
  assign write = alloc || merge;
  assign valid = |remaining;
  assign keep = remaining & ~done;
  assign close = reading && read_taken;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      remaining <= '0;
      closed <= 1'b0;
      reading <= 1'b0;
    end else begin
      reading <= read_select;
      if (alloc) begin
        remaining <= new_targets;
        closed <= new_closed;
      end else begin
        remaining <= keep;
        closed <= closed || close;
      end
    end
  end

  // MESSAGE, BYTE MASK AND POISON
  // These registers load only on an allocation or a write, and each eight of their bits take their clock
  // through a gate that opens in those cycles alone. The mask and the poison hold without a write.
  logic [39:0] message_new;
  wire [39:0] message;
  logic [35:0] flags_new;
  wire [35:0] flags;

  assign message_new = {new_targets, new_line, new_kind};
  assign {targets, line, kind} = message;
  assign flags_new = {(poison & ~{4{alloc}} & ~new_full) | new_poison, lane_enable | (mask & ~{32{alloc}})};
  assign {poison, mask} = flags;

  for (genvar lane = 0; lane < 5; lane++) begin : g_message
    logic lane_clk;
    logic [7:0] data;

    sla_clock_gate u_gate (
      .clk(clk),
      .enable(alloc),
      .test_enable(scan_en),
      .gated_clk(lane_clk)
    );

    always_ff @(posedge lane_clk) begin
      data <= message_new[8*lane +: 8];
    end

    assign message[8*lane +: 8] = data;
  end

  for (genvar lane = 0; lane < 5; lane++) begin : g_flags
    localparam int WIDTH = lane == 4 ? 4 : 8;
    logic lane_clk;
    logic [WIDTH-1:0] data;

    sla_clock_gate u_gate (
      .clk(clk),
      .enable(write),
      .test_enable(scan_en),
      .gated_clk(lane_clk)
    );

    always_ff @(posedge lane_clk) begin
      data <= flags_new[8*lane +: WIDTH];
    end

    assign flags[8*lane +: WIDTH] = data;
  end

  // DATA LANES
  assign lane_enable = {32{write}} & new_mask;

  for (genvar lane = 0; lane < 32; lane++) begin : g_lane
    logic [7:0] data;

    sla_clock_gate u_gate (
      .clk(clk),
      .enable(lane_enable[lane]),
      .test_enable(scan_en),
      .gated_clk(lane_clk[lane])
    );

    always_ff @(posedge lane_clk[lane]) begin
      data <= new_data[8*lane +: 8];
    end

    assign read_data[8*lane +: 8] = data & {8{read_select}};
  end

  // MATCH
  assign query_hit = line == query_line;
  assign tail_ok = &(tail | ~targets);
  assign merge_ok = valid && !closed && !close && !read_select && kind == MSG_UPDATE && line == new_line && targets == new_targets && tail_ok;

  // READ PORT
  assign read_kind = kind & {2{read_select}};
  assign read_line = line & {34{read_select}};
  assign read_mask = mask & {32{read_select}};
  assign read_poison = poison & {4{read_select}};

endmodule
