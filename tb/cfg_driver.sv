module mattoon_cfg_driver (
  input  logic        clk,
  input  logic        rst_core_n,
  output logic        cfg_in_valid,
  output logic [63:0] cfg_in_data,
  input  logic        cfg_in_ready,
  input  logic        cfg_out_valid,
  input  logic [63:0] cfg_out_data,
  output logic        cfg_out_ready
);
  import mattoon_pkg::*;
  import mattoon_ref_model::*;
  import mattoon_scoreboard::*;
  import mattoon_bench::*;

  cfg_packet send_q[$];
  cfg_packet wait_q[$];
  cfg_packet current;
  int word_index = 0;
  bit in_data = 1'b0;
  bit stalled = 1'b0;
  logic [63:0] held_word;
  longint unsigned state;
  int ready_permille = 1000;
  longint first_accept_after_reset = -1;

  initial begin
    int seed;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    state = seed_state(seed, 40);
    cfg_in_valid = 1'b0;
    cfg_in_data = '0;
    cfg_out_ready = 1'b0;
    current = null;
  end

  function automatic void abort_all();
    foreach (wait_q[i])
      wait_q[i].finished = 1'b1;
    wait_q.delete();
    if (current != null && word_index > 0) begin
      current.finished = 1'b1;
      current = null;
      word_index = 0;
    end
    in_data = 1'b0;
    stalled = 1'b0;
  endfunction

  // SAMPLE
  always @(posedge clk) begin
    if (checking) begin
      if (!rst_core_n)
        abort_all();

      // packet words in
      if (cfg_in_valid && cfg_in_ready && current != null) begin
        if (word_index == 0) begin
          current.accept_cycle = cycle;
          if (first_accept_after_reset < 0)
            first_accept_after_reset = cycle;
          if (current.window)
            sb.window_begin(current.window_index, current.window_value);
          wait_q.push_back(current);
        end
        word_index++;
        if (word_index == current.words.size()) begin
          current = null;
          word_index = 0;
        end
      end

      // answers out
      if (stalled && (!cfg_out_valid || cfg_out_data != held_word))
        fail("cfg_out word changed or dropped while cfg_out_ready was low");
      if (cfg_out_valid && cfg_out_ready && !rst_core_n)
        fail($sformatf("cfg_out word %h transferred while rst_core_n was asserted", cfg_out_data));
      if (cfg_out_valid && cfg_out_ready && rst_core_n)
        take_word(cfg_out_data);
      stalled = cfg_out_valid && !cfg_out_ready && rst_core_n;
      held_word = cfg_out_data;
    end
  end

  function automatic void take_word(logic [63:0] word);
    cfg_packet p;
    if (in_data) begin
      p = wait_q.pop_front();
      in_data = 1'b0;
      if (p.data_known && word != p.data)
        fail($sformatf("configuration read of %h returned %h, expected %h", p.words[0], word, p.data));
      p.data = word;
      p.finished = 1'b1;
      return;
    end
    if (word[63:60] == CFG_EVENT_TIMEOUT) begin
      check(sb.timeout_event(word[9:0], cycle, tick));
      return;
    end
    if (wait_q.size() == 0)
      fail($sformatf("cfg_out word %h with no packet waiting", word));
    p = wait_q[0];
    if ((word & p.answer_mask) != (p.answer & p.answer_mask))
      fail($sformatf("packet %h answered %h, expected %h under mask %h", p.words[0], word, p.answer, p.answer_mask));
    if (p.has_data) begin
      in_data = 1'b1;
      return;
    end
    void'(wait_q.pop_front());
    if (p.window)
      sb.window_end();
    if (p.sets_timeout)
      sb.timeout_ticks = p.timeout_value;
    p.finished = 1'b1;
  endfunction

  // DRIVE
  always @(negedge clk) begin
    if (checking) begin
      if (current == null && send_q.size() != 0) begin
        current = send_q.pop_front();
        word_index = 0;
      end
      cfg_in_valid <= (current != null);
      cfg_in_data <= (current != null) ? current.words[word_index] : 64'h0;
      cfg_out_ready <= rand_permille(state, ready_permille);
    end
  end

  // PACKETS
  function automatic cfg_packet packet(logic [63:0] header, logic [3:0] answer_code, bit answer_addr,
                                       bit answer_slice);
    cfg_packet p;
    p = new;
    p.words.push_back(header);
    p.answer = '0;
    p.answer_mask = '0;
    p.answer[63:60] = answer_code;
    p.answer_mask[63:60] = 4'hF;
    if (answer_addr) begin
      p.answer[7:0] = header[7:0];
      p.answer_mask[7:0] = 8'hFF;
    end
    if (answer_slice) begin
      p.answer[55:54] = header[55:54];
      p.answer_mask[55:54] = 2'b11;
    end
    p.has_data = 1'b0;
    p.data_known = 1'b0;
    p.window = 1'b0;
    p.sets_timeout = 1'b0;
    p.finished = 1'b0;
    return p;
  endfunction

  task automatic finish(cfg_packet p);
    send_q.push_back(p);
    while (!p.finished)
      @(posedge clk);
  endtask

  task automatic write_reg(int addr, logic [63:0] data);
    cfg_packet p;
    p = packet(cfg_header(CFG_OP_WRITE, 0, addr), CFG_ACK_WRITE, 1'b1, 1'b0);
    p.words.push_back(data);
    if (addr == int'(TOP_TIMEOUT_TICKS)) begin
      p.sets_timeout = 1'b1;
      p.timeout_value = int'(data[TIME_BITS-1:0]);
    end
    finish(p);
  endtask

  task automatic read_reg(int slice, int addr, output logic [63:0] data);
    cfg_packet p;
    p = packet(cfg_header(CFG_OP_READ, slice, addr), CFG_ACK_READ, 1'b1, 1'b1);
    p.has_data = 1'b1;
    finish(p);
    data = p.data;
  endtask

  task automatic expect_reg(int slice, int addr, logic [63:0] expected);
    cfg_packet p;
    p = packet(cfg_header(CFG_OP_READ, slice, addr), CFG_ACK_READ, 1'b1, 1'b1);
    p.has_data = 1'b1;
    p.data_known = 1'b1;
    p.data = expected;
    finish(p);
  endtask

  function automatic cfg_packet window_packet(int index, window_t value);
    cfg_packet p;
    logic [63:0] target;
    if (index < WINDOWS) begin
      p = packet(cfg_header(CFG_OP_WINDOW, 0, index), CFG_ACK_WINDOW, 1'b1, 1'b0);
      p.window = 1'b1;
      p.window_index = index;
      p.window_value = value;
    end
    else
      p = packet(cfg_header(CFG_OP_WINDOW, 0, index), CFG_ACK_ERROR, 1'b0, 1'b0);
    target = '0;
    target[29:0] = value.target;
    p.words.push_back({value.base, 12'h0});
    p.words.push_back({value.limit, 12'h0});
    p.words.push_back(target);
    return p;
  endfunction

  task automatic write_window(int index, window_t value);
    finish(window_packet(index, value));
  endtask

  // Sends a packet without waiting for its answer.
  function automatic void post(cfg_packet p);
    send_q.push_back(p);
  endfunction

  task automatic unknown_op(logic [3:0] op, int addr);
    finish(packet(cfg_header(op, 0, addr), CFG_ACK_ERROR, 1'b0, 1'b0));
  endtask

  function automatic bit idle();
    return current == null && send_q.size() == 0 && wait_q.size() == 0;
  endfunction

endmodule
