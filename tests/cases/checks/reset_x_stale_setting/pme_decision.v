// Release 1.4's decision unit with a fault for the four-state reset check: costs outside
// every window are judged by the block setting too, which is unknown from power-up.
// Mode decision. The neighbor's cost is taken from its port register when it
// arrives in cycles 1 to 6 of the block, edge 12 compares it with the pattern
// cost and edge 13 reports the mode and starts the push and the history update
// on a win. A missing neighbor cost counts as the largest 20-bit value. A
// block of a PATTERN_OFF slice does not check its own window.
module pme_decision (
  input  wire        clk,
  input  wire        rst,
  input  wire        scan_en,
  input  wire [6:0]  window_stage,
  input  wire [12:11] decide_stage,
  input  wire        pattern_off,
  input  wire        nbr_valid,
  input  wire [19:0] nbr_cost,
  input  wire [23:0] weighted_sum,
  input  wire [23:0] weighted_carry,
  input  wire [7:0]  bits,
  output wire        commit,
  output reg         mode_valid,
  output reg         mode_pattern,
  output reg         push_valid,
  output reg         err_nbr_missing,
  output reg         err_nbr_extra
);

  // Port registers
  reg        nbr_valid_port;
  reg [19:0] nbr_cost_port;

  always @(posedge clk) begin
    nbr_cost_port <= nbr_cost;
  end

  always @(posedge clk) begin
    if (rst) begin
      nbr_valid_port <= 1'b0;
    end else begin
      nbr_valid_port <= nbr_valid;
    end
  end

  // Capture window
  reg  captured;
  wire window = |window_stage[6:1];
  wire take = nbr_valid_port & window & ~captured;

  // pattern_off is the block's own setting from edge -2 to edge 14, so it is
  // consulted only inside the window and at edge 12. A cost outside every
  // window is still an error, whatever the setting.
  wire window_muted = window & pattern_off;

  always @(posedge clk) begin
    if (rst) begin
      captured <= 1'b0;
      err_nbr_extra <= 1'b0;
    end else begin
      if (window_stage[0]) begin
        captured <= 1'b0;
      end else if (take) begin
        captured <= 1'b1;
      end
      err_nbr_extra <= nbr_valid_port & ~take & ~pattern_off;
    end
  end

  wire       hold_clk;
  reg [19:0] nbr_hold;

  pme_clock_gate u_hold_gate (
    .clk       (clk),
    .enable    (take),
    .scan_en   (scan_en),
    .gated_clk (hold_clk)
  );

  always @(posedge hold_clk) begin
    nbr_hold <= nbr_cost_port;
  end

  // Edge 12: compare, ties go to the neighbor
  // The cost is bits + ((lambda * distortion) >> 4), which is below 2^20 for
  // every block, so it needs no saturation. Cost < N is tested as
  // 16 * bits + lambda * distortion < 16 * N, which needs no shift.
  reg         win;
  wire [24:0] weighted = {1'b0, weighted_sum} + {1'b0, weighted_carry} + {13'd0, bits, 4'd0};

  // PATTERN_OFF clears the limit, so the compare is never true. It acts on
  // the limit's operands, which settle a cycle ahead, and adds no gate after
  // the compare. The two are kept as nets so that the change lands ahead of
  // the limit mux and the compare of the frozen layout, which stay as placed.
  (* keep *) wire        limit_captured = captured | pattern_off;
  (* keep *) wire [19:0] limit_hold = nbr_hold & {20{~pattern_off}};
  wire [19:0] limit = limit_captured ? limit_hold : 20'hfffff;

  always @(posedge clk) begin
    if (decide_stage[11]) begin
      win <= weighted < {1'b0, limit, 4'd0};
    end
  end

  always @(posedge clk) begin
    if (rst) begin
      err_nbr_missing <= 1'b0;
    end else begin
      err_nbr_missing <= decide_stage[11] & ~limit_captured;
    end
  end

  // Edge 13: mode, push and history update
  assign commit = decide_stage[12] & win;

  always @(posedge clk) begin
    if (rst) begin
      mode_valid <= 1'b0;
      mode_pattern <= 1'b0;
      push_valid <= 1'b0;
    end else begin
      mode_valid <= decide_stage[12];
      push_valid <= commit;
      if (decide_stage[12]) begin
        mode_pattern <= win;
      end
    end
  end

endmodule
