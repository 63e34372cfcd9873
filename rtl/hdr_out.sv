// Stage 6: fabric header credits, link state and the steered header output register.
module hdr_out
  import mattoon_pkg::*;
#(
  parameter int CREDIT_BITS = 8
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         port_rst_n,      // drives only fab_link_ready

  input  logic         hdr_valid,
  input  fab_req_hdr_t hdr,

  input  logic         posted_take,
  input  logic         nonposted_take,
  output logic         posted_credit,       // at least one posted credit held
  output logic         nonposted_credit,

  output logic         fab_req_valid,
  output fab_req_hdr_t fab_req_hdr,
  input  logic         fab_req_credit,
  input  logic         fab_req_np_credit,
  output logic         fab_link_ready
);

  logic                   link_q;
  logic                   posted_grant;
  logic                   nonposted_grant;
  logic [CREDIT_BITS-1:0] posted_count;
  logic [CREDIT_BITS-1:0] nonposted_count;

  // LINK STATE
  // The counters are cleared by the reset itself, so the link comes up on the
  // first edge after the reset ends.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      link_q <= 1'b0;
    end else begin
      link_q <= 1'b1;
    end
  end

  assign fab_link_ready = link_q & port_rst_n;

  // CREDIT COUNTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      posted_grant <= 1'b0;
      nonposted_grant <= 1'b0;
      posted_count <= '0;
      nonposted_count <= '0;
    end else begin
      posted_grant <= fab_req_credit;
      nonposted_grant <= fab_req_np_credit;
      posted_count <= posted_count + CREDIT_BITS'(posted_grant) - CREDIT_BITS'(posted_take);
      nonposted_count <= nonposted_count + CREDIT_BITS'(nonposted_grant) - CREDIT_BITS'(nonposted_take);
    end
  end

  assign posted_credit = posted_count != '0;
  assign nonposted_credit = nonposted_count != '0;

  // OUTPUT REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fab_req_valid <= 1'b0;
    end else begin
      fab_req_valid <= hdr_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (hdr_valid) begin
      fab_req_hdr <= hdr;
    end
  end

endmodule
