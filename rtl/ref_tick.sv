// Time count in clk_core, advanced by each clk_ref edge seen through a toggle.
module ref_tick
  import mattoon_pkg::*;
(
  input  logic                 clk_ref,
  input  logic                 rst_ref_n,
  input  logic                 clk_core,
  input  logic                 rst_core_n,
  output logic [TIME_BITS-1:0] time_now
);

  logic ref_toggle;
  logic toggle_sync;
  logic toggle_seen;

  // REFERENCE DOMAIN
  // The toggle stops while clk_ref is in reset, so time pauses. Its return to zero at assertion
  // counts as at most one tick, and time never moves back.
  always_ff @(posedge clk_ref) begin
    if (!rst_ref_n) begin
      ref_toggle <= 1'b0;
    end else begin
      ref_toggle <= ~ref_toggle;
    end
  end

  // CROSSING
  sync_2ff u_toggle_sync (
    .clk (clk_core),
    .d   (ref_toggle),
    .q   (toggle_sync)
  );

  // CORE DOMAIN
  // toggle_seen follows the synchronizer through reset, so no tick is counted at release.
  always_ff @(posedge clk_core) begin
    toggle_seen <= toggle_sync;
  end

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      time_now <= '0;
    end else if (toggle_sync != toggle_seen) begin
      time_now <= time_now + 1'b1;
    end
  end

endmodule
