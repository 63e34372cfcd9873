// Completion arbiter that puts unsplit completions ahead of released split completions.
module cpl_arb
  import mattoon_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  // STAGE 5 BEAT
  input  logic         pipe_valid,
  input  logic         pipe_unsplit,
  input  logic [5:0]   pipe_parent,
  input  logic         pipe_finish,
  input  logic [55:0]  pipe_hdr,
  input  logic [15:0]  pipe_dw_en,
  input  logic         pipe_sop,
  input  logic         pipe_eop,
  input  logic         pipe_has_data,
  input  logic [511:0] pipe_data,
  output logic         pipe_grant,

  // RELEASED BEAT FROM THE BUFFER
  input  logic         drain_valid,
  input  logic [5:0]   drain_parent,
  input  logic         drain_finish,
  input  logic [55:0]  drain_hdr,
  input  logic [15:0]  drain_dw_en,
  input  logic         drain_eop,
  input  logic         drain_has_data,
  input  logic [511:0] drain_data,
  output logic         drain_grant,
  input  logic         drain_first,       // stage 4 waits for the buffer's beats

  // UNMATCHED READS
  input  logic         ur_valid,
  output logic         ur_ready,
  input  cpl_hdr_t     ur_hdr,

  // TO THE OUTPUT REGISTER
  input  logic         out_ready,
  output logic         out_valid,
  output logic [55:0]  out_hdr,
  output logic [15:0]  out_dw_en,
  output logic         out_sop,
  output logic         out_eop,
  output logic [511:0] out_data,

  // A SPLIT READ'S LAST BEAT OR CA HAS LEFT
  output logic         finish_valid,
  output logic [5:0]   finish_parent
);

  // UNMATCHED READ HOLD
  logic        ur_held;
  logic [55:0] ur_body;
  logic        ur_grant;

  assign ur_ready = ~ur_held;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ur_held <= 1'b0;
    end else if (ur_valid && !ur_held) begin
      ur_held <= 1'b1;
    end else if (ur_grant) begin
      ur_held <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (ur_valid && !ur_held) begin
      ur_body <= ur_hdr[55:0];
    end
  end

  // GRANT
  // Unmatched reads and stage 5's unsplit beats alternate. Among split beats,
  // stage 5 goes first, so that beats from the buffer fill the cycles in which
  // stage 5 writes into it; they go first only while stage 4 waits for them. A
  // beat from the buffer also waits while stage 5 holds a beat of the same
  // parent, which is always the earlier one.
  logic unsplit_pipe;
  logic split_pipe;
  logic split_drain;
  logic last_unsplit_ur;

  assign unsplit_pipe = pipe_valid & pipe_unsplit;
  assign split_pipe = pipe_valid & ~pipe_unsplit;
  assign split_drain = drain_valid & ~(split_pipe & (pipe_parent == drain_parent));

  always_comb begin
    pipe_grant = 1'b0;
    drain_grant = 1'b0;
    ur_grant = 1'b0;
    if (out_ready) begin
      if (unsplit_pipe && ur_held) begin
        ur_grant = ~last_unsplit_ur;
        pipe_grant = last_unsplit_ur;
      end else if (unsplit_pipe || ur_held) begin
        ur_grant = ur_held;
        pipe_grant = unsplit_pipe;
      end else if (split_pipe && split_drain) begin
        drain_grant = drain_first;
        pipe_grant = ~drain_first;
      end else begin
        drain_grant = split_drain;
        pipe_grant = split_pipe;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_unsplit_ur <= 1'b0;
    end else if (ur_grant || (pipe_grant && pipe_unsplit)) begin
      last_unsplit_ur <= ur_grant;
    end
  end

  // OUTPUT MUX
  logic data_from_pipe;
  logic data_from_drain;

  assign data_from_pipe = pipe_grant & pipe_has_data;
  assign data_from_drain = drain_grant & drain_has_data;

  assign out_valid = pipe_grant | drain_grant | ur_grant;
  assign out_hdr = ({56{pipe_grant}} & pipe_hdr) | ({56{drain_grant}} & drain_hdr) | ({56{ur_grant}} & ur_body);
  assign out_dw_en = ({16{pipe_grant}} & pipe_dw_en) | ({16{drain_grant}} & drain_dw_en);
  assign out_sop = (pipe_grant & pipe_sop) | ur_grant;
  assign out_eop = (pipe_grant & pipe_eop) | (drain_grant & drain_eop) | ur_grant;
  assign out_data = ({512{data_from_pipe}} & pipe_data) | ({512{data_from_drain}} & drain_data);

  assign finish_valid = (pipe_grant & ~pipe_unsplit & pipe_finish) | (drain_grant & drain_finish);
  assign finish_parent = drain_grant ? drain_parent : pipe_parent;

endmodule
