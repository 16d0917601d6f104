// Constellation levels of one dimension ranked by distance to an estimate.
module level_order #(
  parameter int RANKS = 5
) (
  input  logic [12:0]         in_estimate,  // LSB 2^-8
  input  logic                in_mod,
  output logic [3*RANKS-1:0]  out_index,    // level index by rank, nearest first
  output logic [17*RANKS-1:0] out_key       // 128 L^2 - L x of each ranked level
);

  // The key is ((256 L - x)^2 - x^2) / 512, so it orders levels exactly as the
  // squared distance does and adds across dimensions without squarers.
  localparam int KEY = 17;

  logic signed [12:0] estimate;
  logic [2:0]         lowest;
  logic [2:0]         highest;

  assign estimate = in_estimate;
  assign lowest = in_mod ? 3'd0 : 3'd2;
  assign highest = in_mod ? 3'd7 : 3'd5;

  // KEY TABLE
  logic signed [KEY-1:0] key[8];

  always_comb begin
    for (int v = 0; v < 8; v++) begin
      key[v] = KEY'(128 * (2 * v - 7) * (2 * v - 7)) - KEY'(estimate) * KEY'(2 * v - 7);
    end
  end

  // NEAREST LEVEL AND DIRECTION
  // Midpoint k lies between indexes k - 1 and k at 512 k - 2048; an estimate
  // on a midpoint belongs to the lower level. The second level is the upper
  // neighbour only if the estimate lies strictly above the nearest level.
  logic [2:0] nearest;
  logic       upward;

  always_comb begin
    nearest = lowest;
    for (int k = 1; k < 8; k++) begin
      if (3'(k) > lowest && 3'(k) <= highest && estimate > 13'(512 * k - 2048)) begin
        nearest = nearest + 3'd1;
      end
    end
    upward = 1'b0;
    for (int v = 0; v < 8; v++) begin
      if (nearest == 3'(v)) begin
        upward = estimate > 13'(256 * (2 * v - 7));
      end
    end
  end

  // RANKED LEVELS
  // Levels alternate either side of the nearest one until the shorter side
  // runs out, then continue on the longer side.
  logic [2:0] above;
  logic [2:0] below;
  logic [2:0] shorter;

  assign above = highest - nearest;
  assign below = nearest - lowest;
  assign shorter = above < below ? above : below;

  always_comb begin
    for (int p = 0; p < RANKS; p++) begin
      logic [2:0] index;
      logic [2:0] step;
      logic       toward_up;
      step = '0;
      toward_up = 1'b0;
      if (p == 0) begin
        index = nearest;
      end else if (4'(p) <= 4'(2 * shorter)) begin
        step = 3'((p + 1) / 2);
        toward_up = upward ^ (p % 2 == 0);
        index = toward_up ? nearest + step : nearest - step;
      end else begin
        step = 3'(p) - shorter;
        index = above > below ? nearest + step : nearest - step;
      end
      out_index[3*p +: 3] = index;
      out_key[KEY*p +: KEY] = key[index];
    end
  end

endmodule
