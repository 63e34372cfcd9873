// Configuration packet unit: top registers, window broadcast, reads and answers on cfg_out.
module cfg_unit
  import mattoon_pkg::*;
#(
  parameter int WINDOWS = 12
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 port_rst_n,          // synchronizer output, low from assertion

  // PACKETS
  input  logic                 cfg_in_valid,
  input  logic [63:0]          cfg_in_data,
  output logic                 cfg_in_ready,
  output logic                 cfg_out_valid,
  output logic [63:0]          cfg_out_data,
  input  logic                 cfg_out_ready,

  // SLICE BROADCAST
  output logic                 slice_wr_valid,
  output logic [1:0]           slice_wr_select,
  output logic [63:0]          slice_wr_data,
  output logic                 slice_rd_valid,
  output logic [1:0]           slice_rd_slice,
  output logic [7:0]           slice_rd_addr,
  input  logic [SLICES-1:0]    slice_wr_done,
  input  logic                 slice_rd_done,
  input  logic [63:0]          slice_rd_data,

  // TRACKER
  output logic [TIME_BITS-1:0] timeout_ticks,
  input  logic                 event_valid,
  input  logic [9:0]           event_tag,
  output logic                 event_ready
);

  typedef enum logic [3:0] {
    PARSE_HEADER,
    PARSE_WRITE,
    PARSE_BASE,
    PARSE_LIMIT,
    PARSE_TARGET,
    PARSE_COMMIT,
    WAIT_WINDOW,
    WAIT_READ,
    ANSWER
  } parse_state_t;

  parse_state_t        parse_state;
  logic                in_full;
  logic [63:0]         in_head;
  logic                in_ready_q;
  logic                in_push;
  logic                in_pop;
  logic [7:0]          header_addr;
  logic                header_top_read;
  logic                header_slice_read;
  logic                window_word;
  logic                window_ok;
  logic [SLICES-1:0]   window_done;
  logic [3:0]          answer_code;
  logic [1:0]          answer_slice;
  logic [7:0]          answer_addr;
  logic                answer_two_words;
  logic                answer_second;
  logic [63:0]         answer_data;
  logic [63:0]         answer_word;
  logic                answer_waiting;
  logic                answer_go;
  logic                answer_last;
  logic [1:0]          event_count;
  logic [9:0]          event_head;
  logic [9:0]          event_next;
  logic                event_ready_q;
  logic                event_push;
  logic                event_pop;
  logic [1:0]          event_count_next;
  logic                event_turn;
  logic                event_go;
  logic                out_load;
  logic                out_valid_q;
  logic                out_take;
  logic [31:0]         timeout_count;
  logic [63:0]         top_read_data;

  // INPUT REGISTER
  // One word with a registered ready, so the stream takes a word every other cycle at most.
  assign cfg_in_ready = in_ready_q & port_rst_n;
  assign in_push = cfg_in_valid & cfg_in_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_full <= 1'b0;
      in_ready_q <= 1'b0;
    end else begin
      in_full <= in_push | (in_full & ~in_pop);
      in_ready_q <= ~in_push & (~in_full | in_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (in_push) begin
      in_head <= cfg_in_data;
    end
  end

  // EVENT QUEUE
  assign event_ready = event_ready_q;
  assign event_push = event_valid & event_ready_q;
  assign event_count_next = event_count + 2'(event_push) - 2'(event_pop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      event_count <= '0;
      event_ready_q <= 1'b0;
    end else begin
      event_count <= event_count_next;
      event_ready_q <= (event_count_next < 2'd2);
    end
  end

  always_ff @(posedge clk) begin
    if (event_push & ((event_count == 2'd0) | ((event_count == 2'd1) & event_pop))) begin
      event_head <= event_tag;
    end else if (event_pop) begin
      event_head <= event_next;
    end
    if (event_push) begin
      event_next <= event_tag;
    end
  end

  // TOP REGISTERS
  always_comb begin
    top_read_data = '0;
    if (in_head[7:0] == TOP_TIMEOUT_TICKS) begin
      top_read_data[TIME_BITS-1:0] = timeout_ticks;
    end else if (in_head[7:0] == TOP_TIMEOUT_COUNT) begin
      top_read_data[31:0] = timeout_count;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      timeout_ticks <= TIMEOUT_TICKS_RESET;
    end else if ((parse_state == PARSE_WRITE) & in_pop & (header_addr == TOP_TIMEOUT_TICKS)) begin
      timeout_ticks <= in_head[TIME_BITS-1:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      timeout_count <= '0;
    end else if (event_go & (timeout_count != '1)) begin
      timeout_count <= timeout_count + 32'd1;
    end
  end

  // PACKET PARSER
  assign header_top_read = (in_head[7:0] < 8'h40);
  assign header_slice_read = (parse_state == PARSE_HEADER) & in_pop
                           & (in_head[63:60] == CFG_OP_READ) & ~header_top_read;
  assign window_word = in_pop & window_ok
                     & ((parse_state == PARSE_BASE) | (parse_state == PARSE_LIMIT) | (parse_state == PARSE_TARGET));

  always_comb begin
    in_pop = 1'b0;
    if (in_full) begin
      unique case (parse_state)
        PARSE_HEADER,
        PARSE_WRITE,
        PARSE_BASE,
        PARSE_LIMIT,
        PARSE_TARGET: in_pop = 1'b1;
        default:      in_pop = 1'b0;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      parse_state <= PARSE_HEADER;
    end else begin
      unique case (parse_state)
        PARSE_HEADER: begin
          if (in_pop) begin
            unique case (in_head[63:60])
              CFG_OP_WRITE:  parse_state <= PARSE_WRITE;
              CFG_OP_WINDOW: parse_state <= PARSE_BASE;
              CFG_OP_READ:   parse_state <= header_top_read ? ANSWER : WAIT_READ;
              default:       parse_state <= ANSWER;
            endcase
          end
        end
        PARSE_WRITE: begin
          if (in_pop) begin
            parse_state <= ANSWER;
          end
        end
        PARSE_BASE: begin
          if (in_pop) begin
            parse_state <= PARSE_LIMIT;
          end
        end
        PARSE_LIMIT: begin
          if (in_pop) begin
            parse_state <= PARSE_TARGET;
          end
        end
        PARSE_TARGET: begin
          if (in_pop) begin
            parse_state <= window_ok ? PARSE_COMMIT : ANSWER;
          end
        end
        PARSE_COMMIT: begin
          parse_state <= WAIT_WINDOW;
        end
        WAIT_WINDOW: begin
          if (&window_done) begin
            parse_state <= ANSWER;
          end
        end
        WAIT_READ: begin
          if (slice_rd_done) begin
            parse_state <= ANSWER;
          end
        end
        ANSWER: begin
          if (answer_go & answer_last) begin
            parse_state <= PARSE_HEADER;
          end
        end
        default: begin
          parse_state <= PARSE_HEADER;
        end
      endcase
    end
  end

  // Header fields
  always_ff @(posedge clk) begin
    if ((parse_state == PARSE_HEADER) & in_pop) begin
      header_addr <= in_head[7:0];
      window_ok <= (in_head[7:0] < 8'(WINDOWS));
    end
  end

  // Answer fields
  // Code F carries nothing else. Code B echoes the slice and address, codes 9 and A the address.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      answer_code <= '0;
      answer_slice <= '0;
      answer_addr <= '0;
      answer_two_words <= 1'b0;
    end else begin
      if ((parse_state == PARSE_HEADER) & in_pop) begin
        answer_code <= CFG_ACK_ERROR;
        answer_slice <= '0;
        answer_addr <= '0;
        answer_two_words <= 1'b0;
        if (in_head[63:60] == CFG_OP_READ) begin
          answer_code <= CFG_ACK_READ;
          answer_slice <= in_head[55:54];
          answer_addr <= in_head[7:0];
          answer_two_words <= 1'b1;
        end
      end
      if ((parse_state == PARSE_WRITE) & in_pop) begin
        answer_code <= CFG_ACK_WRITE;
        answer_addr <= header_addr;
      end
      if ((parse_state == WAIT_WINDOW) & (&window_done)) begin
        answer_code <= CFG_ACK_WINDOW;
        answer_addr <= header_addr;
      end
    end
  end

  // Data word of a read
  always_ff @(posedge clk) begin
    if ((parse_state == PARSE_HEADER) & in_pop) begin
      answer_data <= top_read_data;
    end else if ((parse_state == WAIT_READ) & slice_rd_done) begin
      answer_data <= slice_rd_data;
    end
  end

  // SLICE BROADCAST
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slice_wr_valid <= 1'b0;
      slice_rd_valid <= 1'b0;
    end else begin
      slice_wr_valid <= window_word | (parse_state == PARSE_COMMIT);
      slice_rd_valid <= header_slice_read;
    end
  end

  always_ff @(posedge clk) begin
    unique case (parse_state)
      PARSE_BASE: begin
        slice_wr_select <= SLICE_STAGE_BASE[1:0];
        slice_wr_data <= in_head;
      end
      PARSE_LIMIT: begin
        slice_wr_select <= SLICE_STAGE_LIMIT[1:0];
        slice_wr_data <= in_head;
      end
      PARSE_TARGET: begin
        slice_wr_select <= SLICE_STAGE_TARGET[1:0];
        slice_wr_data <= in_head;
      end
      PARSE_COMMIT: begin
        slice_wr_select <= SLICE_COMMIT[1:0];
        slice_wr_data <= {56'd0, header_addr};
      end
      default: begin
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if ((parse_state == PARSE_HEADER) & in_pop) begin
      slice_rd_slice <= in_head[55:54];
      slice_rd_addr <= in_head[7:0];
    end
  end

  // Every slice answers the commit once, after it has applied the window.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      window_done <= '0;
    end else if (parse_state == PARSE_COMMIT) begin
      window_done <= '0;
    end else begin
      window_done <= window_done | slice_wr_done;
    end
  end

  // OUTPUT
  // The words of one answer leave back to back. An event waiting at the end of an answer goes
  // before the next answer, so neither stream can hold the other off.
  assign answer_waiting = (parse_state == ANSWER);
  assign answer_last = answer_second | ~answer_two_words;
  assign answer_word = {answer_code, 4'd0, answer_slice, 46'd0, answer_addr};

  // The output flop clears one edge after the synchronizer, so cfg_out_valid is gated by the
  // synchronizer output to keep a word from leaving while rst_core_n is asserted.
  assign cfg_out_valid = out_valid_q & port_rst_n;
  assign out_take = cfg_out_valid & cfg_out_ready;
  assign out_load = ~out_valid_q | out_take;
  assign event_go = out_load & (event_count != 2'd0) & ~answer_second & (~answer_waiting | event_turn);
  assign answer_go = out_load & answer_waiting & ~event_go;
  assign event_pop = event_go;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid_q <= 1'b0;
      answer_second <= 1'b0;
      event_turn <= 1'b0;
    end else begin
      if (out_load) begin
        out_valid_q <= answer_go | event_go;
      end
      if (answer_go) begin
        answer_second <= ~answer_last;
      end
      if (answer_go & answer_last) begin
        event_turn <= 1'b1;
      end else if (event_go) begin
        event_turn <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (event_go) begin
      cfg_out_data <= {CFG_EVENT_TIMEOUT, 50'd0, event_head};
    end else if (answer_go) begin
      cfg_out_data <= answer_second ? answer_data : answer_word;
    end
  end

endmodule
