// Stage 5: builds the steered header of one piece.
module hdr_build
  import mattoon_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic [1:0]   slice_id,

  input  logic         piece_valid,
  input  req_hdr_t     piece_hdr,         // piece address bits 11:2 and length, request byte enables
  input  logic         piece_upper,
  input  logic [2:0]   piece_port,
  input  logic [4:0]   piece_window,
  input  logic [4:0]   piece_index,
  input  logic         piece_last,
  input  logic [7:0]   piece_tag,

  output logic         out_valid,
  output fab_req_hdr_t out_hdr
);

  logic         single;
  logic [3:0]   first_be;
  logic [3:0]   last_be;
  logic [51:0]  granule;
  fab_req_hdr_t header;

  // BYTE ENABLES
  // A one-dword piece that is not piece 0 holds the request's last dword.
  assign single = piece_hdr.length == 11'd1;

  always_comb begin
    if (piece_index == 5'd0) begin
      first_be = piece_hdr.first_be;
    end else if (piece_last && single) begin
      first_be = piece_hdr.last_be;
    end else begin
      first_be = 4'hF;
    end

    if (single) begin
      last_be = 4'h0;
    end else if (piece_last) begin
      last_be = piece_hdr.last_be;
    end else begin
      last_be = 4'hF;
    end
  end

  // HEADER
  assign granule = piece_hdr.addr[61:10] + {51'd0, piece_upper};

  assign header = '{prefix: piece_hdr.prefix,
                    addr: {granule, piece_hdr.addr[9:0]},
                    length: piece_hdr.length,
                    last_be: last_be,
                    first_be: first_be,
                    requester: piece_hdr.requester,
                    tag: piece_hdr.write ? piece_hdr.tag : {slice_id, piece_tag},
                    tc: piece_hdr.tc,
                    attr: piece_hdr.attr,
                    poisoned: piece_hdr.poisoned,
                    write: piece_hdr.write,
                    steering_tag: piece_hdr.steering_tag,
                    ph: piece_hdr.ph,
                    th: piece_hdr.th,
                    at: piece_hdr.at,
                    port: piece_port,
                    window: piece_window,
                    piece: piece_index,
                    last_piece: piece_last,
                    slice: slice_id};

  // STAGE 5 REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= piece_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (piece_valid) begin
      out_hdr <= header;
    end
  end

endmodule
