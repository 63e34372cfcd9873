module mattoon_tb;
  timeunit 1ns;
  timeprecision 1ps;
  import mattoon_pkg::*;
  import mattoon_ref_model::*;
  import mattoon_scoreboard::*;
  import mattoon_bench::*;

  // CLOCKS AND RESETS
  logic clk_core = 1'b0;
  logic clk_ref = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_ref_n = 1'b0;
  real period_ns = 1.0;
  bit ref_running = 1'b1;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.0;
    forever #(period_ns / 2.0) clk_core = ~clk_core;
  end

  // clk_ref starts off the core edges, as an asynchronous clock would
  initial begin
    #3.3;
    forever begin
      #5.0;
      if (ref_running)
        clk_ref = ~clk_ref;
    end
  end

  always @(posedge clk_core)
    cycle <= cycle + 1;

  always @(posedge clk_ref)
    if (rst_ref_n)
      tick <= tick + 1;

  // DESIGN
  logic         req_valid [PORTS];
  req_hdr_t     req_hdr [PORTS];
  logic         req_ready [PORTS];
  logic         req_np_ready [PORTS];
  logic         fab_req_valid [PORTS];
  fab_req_hdr_t fab_req_hdr [PORTS];
  logic         fab_req_credit [PORTS];
  logic         fab_req_np_credit [PORTS];
  logic         fab_link_ready [PORTS];
  logic         fab_cpl_valid [PORTS];
  fab_cpl_hdr_t fab_cpl_hdr [PORTS];
  logic [511:0] fab_cpl_data [PORTS];
  logic         fab_cpl_credit [PORTS];
  logic         cpl_valid [PORTS];
  cpl_hdr_t     cpl_hdr [PORTS];
  logic [511:0] cpl_data [PORTS];
  logic [15:0]  cpl_dw_en [PORTS];
  logic         cpl_sop [PORTS];
  logic         cpl_eop [PORTS];
  logic         cpl_ready [PORTS];
  logic         cfg_in_valid;
  logic [63:0]  cfg_in_data;
  logic         cfg_in_ready;
  logic         cfg_out_valid;
  logic [63:0]  cfg_out_data;
  logic         cfg_out_ready;
  logic [SCAN_CHAINS-1:0] scan_out;

`define MATTOON_TB_PORT(p) \
    .req``p``_valid        (req_valid[p]), \
    .req``p``_hdr          (req_hdr[p]), \
    .req``p``_ready        (req_ready[p]), \
    .req``p``_np_ready     (req_np_ready[p]), \
    .fab_req``p``_valid    (fab_req_valid[p]), \
    .fab_req``p``_hdr      (fab_req_hdr[p]), \
    .fab_req``p``_credit   (fab_req_credit[p]), \
    .fab_req``p``_np_credit(fab_req_np_credit[p]), \
    .fab_link``p``_ready   (fab_link_ready[p]), \
    .fab_cpl``p``_valid    (fab_cpl_valid[p]), \
    .fab_cpl``p``_hdr      (fab_cpl_hdr[p]), \
    .fab_cpl``p``_data     (fab_cpl_data[p]), \
    .fab_cpl``p``_credit   (fab_cpl_credit[p]), \
    .cpl``p``_valid        (cpl_valid[p]), \
    .cpl``p``_hdr          (cpl_hdr[p]), \
    .cpl``p``_data         (cpl_data[p]), \
    .cpl``p``_dw_en        (cpl_dw_en[p]), \
    .cpl``p``_sop          (cpl_sop[p]), \
    .cpl``p``_eop          (cpl_eop[p]), \
    .cpl``p``_ready        (cpl_ready[p])

  mattoon_p2p dut (
    .clk_core      (clk_core),
    .clk_ref       (clk_ref),
    .rst_core_n    (rst_core_n),
    .rst_ref_n     (rst_ref_n),
    .scan_en       (1'b0),
    .scan_mode     (1'b0),
    .scan_in       ('0),
    .scan_out      (scan_out),
    .cfg_in_valid  (cfg_in_valid),
    .cfg_in_data   (cfg_in_data),
    .cfg_in_ready  (cfg_in_ready),
    .cfg_out_valid (cfg_out_valid),
    .cfg_out_data  (cfg_out_data),
    .cfg_out_ready (cfg_out_ready),
    `MATTOON_TB_PORT(0),
    `MATTOON_TB_PORT(1),
    `MATTOON_TB_PORT(2),
    `MATTOON_TB_PORT(3)
  );

`undef MATTOON_TB_PORT

  // PORT, FABRIC AND CONFIGURATION MODELS
  for (genvar p = 0; p < PORTS; p++) begin : lane
    mattoon_port_model #(.PORT(p)) u_port (
      .clk          (clk_core),
      .rst_core_n   (rst_core_n),
      .req_valid    (req_valid[p]),
      .req_hdr      (req_hdr[p]),
      .req_ready    (req_ready[p]),
      .req_np_ready (req_np_ready[p]),
      .cpl_valid    (cpl_valid[p]),
      .cpl_hdr      (cpl_hdr[p]),
      .cpl_data     (cpl_data[p]),
      .cpl_dw_en    (cpl_dw_en[p]),
      .cpl_sop      (cpl_sop[p]),
      .cpl_eop      (cpl_eop[p]),
      .cpl_ready    (cpl_ready[p])
    );

    mattoon_fabric_model #(.PORT(p)) u_fabric (
      .clk               (clk_core),
      .fab_req_valid     (fab_req_valid[p]),
      .fab_req_hdr       (fab_req_hdr[p]),
      .fab_req_credit    (fab_req_credit[p]),
      .fab_req_np_credit (fab_req_np_credit[p]),
      .fab_link_ready    (fab_link_ready[p]),
      .fab_cpl_valid     (fab_cpl_valid[p]),
      .fab_cpl_hdr       (fab_cpl_hdr[p]),
      .fab_cpl_data      (fab_cpl_data[p]),
      .fab_cpl_credit    (fab_cpl_credit[p])
    );
  end

  mattoon_cfg_driver u_cfg (
    .clk           (clk_core),
    .rst_core_n    (rst_core_n),
    .cfg_in_valid  (cfg_in_valid),
    .cfg_in_data   (cfg_in_data),
    .cfg_in_ready  (cfg_in_ready),
    .cfg_out_valid (cfg_out_valid),
    .cfg_out_data  (cfg_out_data),
    .cfg_out_ready (cfg_out_ready)
  );

  // RESET BEHAVIOUR
  longint first_ready [PORTS];
  longint first_np_ready [PORTS];
  longint first_cfg_ready = -1;
  longint release_cycle = -1;                 // the value of cycle between the release and the edge after it

  function automatic void check_quiet(string when);
    for (int p = 0; p < PORTS; p++)
      if (req_ready[p] || req_np_ready[p] || cpl_valid[p] || fab_link_ready[p])
        fail($sformatf("port %0d %s: req_ready=%0b req_np_ready=%0b cpl_valid=%0b fab_link_ready=%0b, all must be low",
                       p, when, req_ready[p], req_np_ready[p], cpl_valid[p], fab_link_ready[p]));
    if (cfg_in_ready)
      fail($sformatf("cfg_in_ready high %s", when));
    if (cfg_out_valid)
      fail($sformatf("cfg_out_valid high %s", when));
  endfunction

  always @(posedge clk_core) begin
    if (checking) begin
      if (!rst_core_n)
        check_quiet("in core reset");
      else begin
        for (int p = 0; p < PORTS; p++) begin
          if (first_ready[p] < 0 && req_ready[p])
            first_ready[p] = cycle;
          if (first_np_ready[p] < 0 && req_np_ready[p] && req_ready[p])
            first_np_ready[p] = cycle;
        end
        if (first_cfg_ready < 0 && cfg_in_ready)
          first_cfg_ready = cycle;
      end
    end
  end

  // WATCHDOG
  longint watchdog = 200000;

  always @(posedge clk_core)
    if (cycle > watchdog)
      fail($sformatf("watchdog: run still going after %0d cycles", watchdog));

  // UTILITY TASKS
  string test_name;
  int seed;
  longint unsigned state;

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk_core);
  endtask

  task automatic wait_links();
    int waited;
    waited = 0;
    forever begin
      bit all_up;
      @(posedge clk_core);
      all_up = 1'b1;
      for (int p = 0; p < PORTS; p++)
        all_up &= fab_link_ready[p];
      if (all_up)
        break;
      if (++waited > 200)
        fail("fab_link_ready still low 200 cycles after rst_core_n was released");
    end
  endtask

  task automatic power_on();
    for (int p = 0; p < PORTS; p++) begin
      fabric_knobs[p] = fabric_default();
      port_knobs[p] = port_default();
      first_ready[p] = -1;
      first_np_ready[p] = -1;
      first_accept_after_reset[p] = -1;
    end
    rst_core_n = 1'b0;
    rst_ref_n = 1'b0;
    wait_cycles(4);
    checking = 1'b1;
    wait_cycles(60);
    #(period_ns * 0.3);
    rst_ref_n = 1'b1;
    rst_core_n = 1'b1;
    core_in_reset = 1'b0;
    wait_links();
  endtask

  // Asserts rst_core_n between edges and holds it for the given number of cycles.
  task automatic core_reset(int length);
    @(posedge clk_core);
    #(period_ns * 0.3);
    rst_core_n = 1'b0;
    core_in_reset = 1'b1;
    $display("rst_core_n asserted after cycle %0d", cycle);
    sb.core_reset();
    for (int p = 0; p < PORTS; p++) begin
      first_ready[p] = -1;
      first_np_ready[p] = -1;
      first_accept_after_reset[p] = -1;
    end
    first_cfg_ready = -1;
    u_cfg.first_accept_after_reset = -1;
    #(period_ns * 0.1);
    check_quiet("just after rst_core_n fell");
    wait_cycles(length);
    #(period_ns * 0.3);
    rst_core_n = 1'b1;
    core_in_reset = 1'b0;
    release_cycle = cycle;
    $display("rst_core_n released after cycle %0d", cycle);
  endtask

  task automatic set_window(int index, longint base_page, longint limit_page, int ways, int granule,
                            logic [23:0] ports, bit enable = 1'b1);
    u_cfg.write_window(index, make_window(base_page, limit_page, enable, ways, granule, ports));
  endtask

  function automatic longint page(longint number);
    return number << 10;
  endfunction

  // Window map used by most runs (pages of 4 KB):
  //   0 100-1FF one way; 1 200-2FF two ways 256 B; 2 300-3FF four ways 256 B; 3 400-4FF eight ways 1 KB;
  //   4 500-5FF two ways 4 KB; 5 600 and 6 601 single pages with different targets; 7 0F0-100 under
  //   window 0 at page 100; 8 700-7FF four ways 2 KB. Everything else is unmapped.
  task automatic standard_windows();
    set_window(0, 'h100, 'h1FF, 0, 0, port_list(1));
    set_window(1, 'h200, 'h2FF, 1, 0, port_list(2, 3));
    set_window(2, 'h300, 'h3FF, 2, 0, port_list(4, 5, 6, 7));
    set_window(3, 'h400, 'h4FF, 3, 2, port_list(0, 1, 2, 3, 4, 5, 6, 7));
    set_window(4, 'h500, 'h5FF, 1, 4, port_list(0, 5));
    set_window(5, 'h600, 'h600, 0, 0, port_list(6));
    set_window(6, 'h601, 'h601, 1, 1, port_list(7, 3));
    set_window(7, 'h0F0, 'h100, 0, 0, port_list(4));
    set_window(8, 'h700, 'h7FF, 2, 3, port_list(1, 2, 3, 4));
  endtask

  task automatic mixed_regions(int max_read);
    regions.delete();
    add_region(page('h100), page('h100), 3, 1, 0, 1, 256, 1, 1);
    add_region(page('h200), page('h100), 2, 1, 0, 1, max_read, 1, 1);
    add_region(page('h200), page('h100), 2, 64, 48, 32, 32, 1, 0);
    add_region(page('h300), page('h100), 2, 1, 0, 1, max_read, 1, 1);
    add_region(page('h400), page('h100), 2, 1, 0, 1, 512, 1, 1);
    add_region(page('h500), page('h100), 1, 1, 0, 1, 256, 1, 1);
    add_region(page('h600) + 'h200, 'h400, 1, 1, 0, 300, 700, 1, 1, 1'b1);
    add_region(page('h0F0), page('h11), 1, 1, 0, 1, 64, 1, 1);
    add_region(page('h700), page('h100), 1, 1, 0, 1, 512, 1, 1);
    add_region(page('h050), page('h10), 1, 1, 0, 1, 32, 1, 1);
  endtask

  function automatic req_hdr_t read_at(longint addr, int length);
    return request(1'b0, addr, length, state);
  endfunction

  function automatic req_hdr_t write_at(longint addr, int length);
    return request(1'b1, addr, length, state);
  endfunction

  // Queues a request on a port and returns the identifier the scoreboard will know it by.
  function automatic int unsigned push(int port, req_hdr_t hdr);
    hdr.prefix[31:0] = new_id();
    source_q[port].push_back(hdr);
    return hdr.prefix[31:0];
  endfunction

  function automatic int unsigned push_planned(int port, req_hdr_t hdr, fabric_plan_t plan);
    int unsigned id;
    id = push(port, hdr);
    fabric_plan[id] = plan;
    return id;
  endfunction

  function automatic bench_request find(int unsigned id);
    return sb.by_id.exists(id) ? sb.by_id[id] : null;
  endfunction

  task automatic wait_issued(int unsigned id, int pieces, int limit = 2000);
    int waited;
    waited = 0;
    while (issued(id) < pieces) begin
      @(posedge clk_core);
      if (++waited > limit)
        fail($sformatf("request %0d: %0d pieces expected on the fabric within %0d cycles", id, pieces, limit));
    end
  endtask

  // Parked reads let go together, then each awaited to its end.
  task automatic finish_parked(int port, int unsigned ids[$]);
    foreach (ids[i])
      unpark(port, ids[i]);
    foreach (ids[i])
      wait_done(ids[i]);
  endtask

  task automatic wait_done(int unsigned id, int limit = 4000);
    int waited;
    waited = 0;
    while (!finished(id)) begin
      @(posedge clk_core);
      if (++waited > limit)
        fail($sformatf("request %0d not complete within %0d cycles: %s", id, limit,
                       find(id) == null ? "never accepted" : sb.first_outstanding()));
    end
  endtask

  function automatic int issued(int unsigned id);
    bench_request r;
    r = find(id);
    if (r == null)
      return 0;
    return r.issued;
  endfunction

  function automatic bit finished(int unsigned id);
    bench_request r;
    r = find(id);
    if (r == null)
      return 1'b0;
    return r.done;
  endfunction

  function automatic int piece_beats(int unsigned id, int piece);
    return (int'(find(id).model.pieces[piece].length) + BEAT_DWORDS - 1) / BEAT_DWORDS;
  endfunction

  // Sends whole pieces in the given order, one beat a cycle where credits allow.
  function automatic void script_pieces(int port, int unsigned id, int order[$]);
    script_entry_t entry;
    foreach (order[i]) begin
      entry.id = id;
      entry.piece = order[i];
      for (int b = 0; b < piece_beats(id, order[i]); b++)
        fabric_script[port].push_back(entry);
    end
  endfunction

  // Sends single beats: each entry is the next beat of that piece, or -1 for an idle cycle.
  function automatic void script_beats(int port, int unsigned id, int order[$]);
    script_entry_t entry;
    foreach (order[i]) begin
      entry.id = id;
      entry.piece = order[i];
      fabric_script[port].push_back(entry);
    end
  endfunction

  function automatic bit busy();
    for (int p = 0; p < PORTS; p++)
      if (source_q[p].size() != 0 || port_presenting[p] || fabric_script[p].size() != 0)
        return 1'b1;
    return sb.outstanding() != 0;
  endfunction

  task automatic drain(int limit = 20000);
    int waited;
    for (int p = 0; p < PORTS; p++)
      port_knobs[p].generate_on = 1'b0;
    waited = 0;
    while (busy()) begin
      @(posedge clk_core);
      if (++waited > limit)
        fail($sformatf("%0d requests still outstanding %0d cycles into the drain, first %s", sb.outstanding(),
                       limit, sb.first_outstanding()));
    end
    check(sb.close_all());
    wait_cycles(20);
  endtask

  task automatic wait_cfg_idle();
    while (!u_cfg.idle())
      @(posedge clk_core);
  endtask

  task automatic check_stats();
    logic [63:0] value;
    wait_cfg_idle();
    for (int s = 0; s < PORTS; s++) begin
      u_cfg.expect_reg(s, SLICE_STAT_UNMATCHED, 64'(sb.unmatched[s]));
      u_cfg.expect_reg(s, SLICE_STAT_ERROR, 64'(sb.errors[s]));
      u_cfg.expect_reg(s, SLICE_STAT_TIMEOUT, 64'(sb.notices[s]));
      u_cfg.read_reg(s, SLICE_STAT_LATE, value);
      if (longint'(value) < sb.late_sure[s] || longint'(value) > sb.late_sure[s] + sb.late_maybe[s])
        fail($sformatf("slice %0d STAT_LATE is %0d, expected %0d to %0d", s, value, sb.late_sure[s],
                       sb.late_sure[s] + sb.late_maybe[s]));
    end
    u_cfg.expect_reg(0, TOP_TIMEOUT_COUNT, 64'(sb.timeouts_total));
  endtask

  task automatic set_timeout(int ticks);
    u_cfg.write_reg(TOP_TIMEOUT_TICKS, 64'(ticks));
    u_cfg.expect_reg(0, TOP_TIMEOUT_TICKS, 64'(ticks));
  endtask

  task automatic pass();
    $display("FIGURE cycles %0d", cycle);
    $display("BENCH PASS");
    $finish;
  endtask

  function automatic void all_fabrics(fabric_knobs_t knobs);
    for (int p = 0; p < PORTS; p++)
      fabric_knobs[p] = knobs;
  endfunction

  function automatic void all_ports_ready(ready_mode_t mode, int permille = 1000);
    for (int p = 0; p < PORTS; p++) begin
      port_knobs[p].ready_mode = mode;
      port_knobs[p].ready_permille = permille;
    end
  endfunction

  function automatic void generate_all(bit on, int read_permille);
    for (int p = 0; p < PORTS; p++) begin
      port_knobs[p].generate_on = on;
      port_knobs[p].read_permille = read_permille;
    end
  endfunction

  function automatic int least(longint values[PORTS]);
    longint low;
    low = values[0];
    for (int p = 1; p < PORTS; p++)
      if (values[p] < low)
        low = values[p];
    return int'(low);
  endfunction

  // RESOURCE AUDITS
  // Every tag, parent and buffer beat of a slice must come back after use. Each audit holds all
  // of one kind at once, so one that never came back stops it.
  task automatic audit_tags(int port);
    fabric_plan_t plan;
    int unsigned ids[$];
    plan = plan_default();
    plan.hold = 1'b1;
    for (int i = 0; i < FABRIC_TAGS; i++)
      ids.push_back(push_planned(port, read_at(page('h100 + 4 * port) + 64 * (i % 16) + 3, 5), plan));
    wait_issued(ids[$], 1, 4000);
    finish_parked(port, ids);
  endtask

  // Twice over, so that a parent given out once and never freed shows in the second round.
  task automatic audit_parents(int port);
    fabric_plan_t plan;
    int unsigned ids[$];
    plan = plan_default();
    plan.hold = 1'b1;
    repeat (2) begin
      ids.delete();
      for (int i = 0; i < PARENTS; i++)
        ids.push_back(push_planned(port, read_at(page('h240 + 4 * port) + 128 * (i % 8) + 48, 32), plan));
      wait_issued(ids[$], 2, 4000);
      if (sb.parents[port] != PARENTS)
        fail($sformatf("slice %0d holds %0d split reads, expected all %0d parents in use", port, sb.parents[port],
                       PARENTS));
      finish_parked(port, ids);
    end
  endtask

  // Two 4 KB reads at a 256-byte granule reserve 60 beats each, and a read of 1, 4 and 4 beats
  // the last 8. Every piece but the first of each read is answered in address order, so both
  // banks fill slot by slot with no read between, and the first pieces then drain them. Beats
  // whose address bit 7 is set come poisoned, so that neighbouring slots of a bank differ.
  task automatic fill_buffer(int port);
    fabric_plan_t plan;
    fabric_knobs_t saved;
    int unsigned wide[2];
    int unsigned last;
    int order[$];
    saved = fabric_knobs[port];
    fabric_knobs[port].poison_permille = 0;
    fabric_knobs[port].poison_block_bit = 1'b1;
    plan = plan_default();
    plan.hold = 1'b1;
    wide[0] = push_planned(port, read_at(page('h3C0 + 4 * port), 1024), plan);
    wide[1] = push_planned(port, read_at(page('h3C1 + 4 * port), 1024), plan);
    last = push_planned(port, read_at(page('h3C2 + 4 * port) + 48, 144), plan);
    wait_issued(wide[0], 16);
    wait_issued(wide[1], 16);
    wait_issued(last, 3);
    for (int k = 1; k < 16; k++)
      order.push_back(k);
    script_pieces(port, wide[0], order);
    script_pieces(port, wide[1], order);
    script_pieces(port, last, '{1, 2});
    script_pieces(port, wide[0], '{0});
    script_pieces(port, wide[1], '{0});
    script_pieces(port, last, '{0});
    wait_done(wide[0]);
    wait_done(wide[1]);
    wait_done(last);
    fabric_knobs[port] = saved;
  endtask

  // DWORDS HELD IN EACH SLICE
  // Taken from the fabric and not yet given to the port, so the merge buffer's fill can be
  // followed at the ports.
  longint held_dwords[PORTS] = '{default: 0};

  always @(posedge clk_core)
    for (int p = 0; p < PORTS; p++)
      if (!rst_core_n)
        held_dwords[p] = 0;
      else begin
        if (fab_cpl_valid[p] && fab_link_ready[p])
          held_dwords[p] += longint'(fab_cpl_hdr[p].count);
        if (cpl_valid[p] && cpl_ready[p])
          held_dwords[p] -= longint'($countones(cpl_dw_en[p]));
      end

  // WORKLOAD
  // Sources always valid and sinks always ready. The header rate is measured on unsplit
  // requests, the beat rate on mixed reads that include split pieces of a single beat.
  task automatic run_workload();
    longint start[PORTS];
    longint rate[PORTS];
    int window;
    int settle;
    int streams;
    int stream_rate;
    int out_of_order;
    int in_order;
    fabric_knobs_t knobs;
    window = 2000;
    watchdog = 40000;
    standard_windows();
    knobs = fabric_default();
    knobs.credit_delay = 1;
    knobs.latency_min = 16;
    knobs.latency_max = 40;
    all_fabrics(knobs);

    // header rate
    regions.delete();
    add_region(page('h100), page('h100), 3, 1, 0, 1, 64, 0, 1);
    add_region(page('h500), page('h100), 1, 1, 0, 1, 128, 0, 1);
    add_region(page('h100), page('h100), 1, 1, 0, 1, 16, 1, 0);
    add_region(page('h500), page('h100), 1, 1, 0, 1, 32, 1, 0);
    generate_all(1'b1, 200);
    wait_cycles(300);
    for (int p = 0; p < PORTS; p++)
      start[p] = port_accepted[p];
    $display("FIGURE workload_header_start_ns %0d", longint'($realtime));
    wait_cycles(window);
    for (int p = 0; p < PORTS; p++)
      rate[p] = (port_accepted[p] - start[p]) * 1000 / window;
    $display("FIGURE header_rate_permille %0d", least(rate));
    $display("header rate per slice (permille): %0d %0d %0d %0d", rate[0], rate[1], rate[2], rate[3]);
    drain();

    // Completion beat rate, pieces answered in any order, the least over three traffic streams.
    // Each stream starts from drained slices with random numbers of its own. Its window opens
    // 1,500 cycles in, because until then the merge buffer is still filling, which shows at the
    // ports as a rising count of held dwords, and every beat that the buffer keeps costs a port
    // beat.
    regions.delete();
    add_region(page('h200), page('h100), 4, 64, 48, 32, 32, 1, 0);
    add_region(page('h200), page('h100), 3, 64, 0, 128, 128, 1, 0);
    add_region(page('h100), page('h100), 3, 1, 0, 16, 128, 1, 0);
    add_region(page('h100), page('h100), 1, 1, 0, 1, 64, 0, 1);
    settle = 1500;
    streams = 3;
    out_of_order = 1000;
    for (int stream = 1; stream <= streams; stream++) begin
      traffic_stream = stream;
      generate_all(1'b1, 1000);
      wait_cycles(settle);
      if (stream == 1)
        $display("FIGURE workload_beat_start_ns %0d", longint'($realtime));
      beat_window($sformatf("stream %0d, pieces in any order", stream), window, stream_rate);
      if (stream == 1)
        $display("FIGURE workload_end_ns %0d", longint'($realtime));
      $display("FIGURE beat_rate_stream%0d_permille %0d", stream, stream_rate);
      if (stream_rate < out_of_order)
        out_of_order = stream_rate;
      drain();
    end
    $display("FIGURE beat_rate_permille %0d", out_of_order);
    $display("peak parents %0d, peak reserved beats %0d on slice 0", sb.parents_peak[0], sb.reserved_peak[0]);

    // the same reads with every piece answered in issue order, for comparison
    knobs.reorder = 1'b0;
    knobs.latency_min = 28;
    knobs.latency_max = 28;
    all_fabrics(knobs);
    generate_all(1'b1, 1000);
    wait_cycles(500);
    beat_window("pieces in issue order", window, in_order);
    $display("FIGURE beat_rate_in_order_permille %0d", in_order);
    drain();
    check_stats();
  endtask

  // Port beats per 1000 cycles. The rate's condition is a fabric that always sends and a port
  // that is always ready, so a window in which some fabric had no beat ready fails the run.
  task automatic beat_window(string label, int window, output int worst);
    longint port_start[PORTS];
    longint sent[PORTS];
    longint no_credit[PORTS];
    longint no_beat[PORTS];
    longint held[PORTS];
    longint rate[PORTS];
    for (int p = 0; p < PORTS; p++) begin
      port_start[p] = port_beats[p];
      sent[p] = fabric_beats_sent[p];
      no_credit[p] = fabric_no_credit[p];
      no_beat[p] = fabric_no_beat[p];
      held[p] = held_dwords[p];
    end
    wait_cycles(window);
    for (int p = 0; p < PORTS; p++) begin
      rate[p] = (port_beats[p] - port_start[p]) * 1000 / window;
      $display("%s, slice %0d: %0d port beats and %0d fabric beats in %0d cycles, %0d cycles without a completion %s",
               label, p, port_beats[p] - port_start[p], fabric_beats_sent[p] - sent[p], window,
               fabric_no_credit[p] - no_credit[p],
               $sformatf("credit, %0d dwords held at the start and %0d at the end", held[p], held_dwords[p]));
      if (fabric_no_beat[p] != no_beat[p])
        fail($sformatf("%s: the fabric of slice %0d had no beat to send in %0d cycles of the beat-rate window",
                       label, p, fabric_no_beat[p] - no_beat[p]));
      if (port_knobs[p].ready_mode != READY_ALWAYS)
        fail($sformatf("%s: port %0d was not always ready in the beat-rate window", label, p));
    end
    worst = least(rate);
    $display("%s, beat rate per slice (permille): %0d %0d %0d %0d", label, rate[0], rate[1], rate[2], rate[3]);
  endtask

  // LATENCY
  // One request at a time, so nothing contends. Both figures are the worst case seen.
  task automatic run_latency();
    int header_worst;
    int completion_worst;
    int latency;
    int unsigned id;
    req_hdr_t shapes[$];
    fabric_knobs_t knobs;
    watchdog = 30000;
    standard_windows();
    knobs = fabric_default();
    knobs.latency_min = 10;
    knobs.latency_max = 10;
    knobs.reorder = 1'b0;
    all_fabrics(knobs);
    header_worst = 0;
    completion_worst = 0;
    for (int p = 0; p < PORTS; p++) begin
      shapes.delete();
      shapes.push_back(write_at(page('h100) + 64, 16));
      shapes.push_back(read_at(page('h100) + 128, 16));
      shapes.push_back(read_at(page('h100) + 261, 9));
      shapes.push_back(read_at(page('h100) + 512, 64));
      shapes.push_back(read_at(page('h200) + 48, 32));
      shapes.push_back(read_at(page('h300) + 7, 200));
      shapes.push_back(write_at(page('h300) + 40, 100));
      foreach (shapes[i]) begin
        id = push(p, shapes[i]);
        wait_done(id);
        wait_cycles(30);
        latency = int'(find(id).issue_cycle[0] - find(id).accept_cycle - 1);
        if (latency > header_worst)
          header_worst = latency;
        if (!shapes[i].write) begin
          latency = int'(find(id).first_port_cycle - find(id).first_fabric_cycle - 1);
          if (latency > completion_worst)
            completion_worst = latency;
        end
      end
    end
    $display("FIGURE header_latency_cycles %0d", header_worst);
    $display("FIGURE completion_latency_cycles %0d", completion_worst);
    check_stats();
  endtask

  // MERGE ORDER
  // Pieces of one split read returned in chosen orders, back to back, so that each
  // hand-off between the bypass and the merge buffer is taken.
  task automatic merge_order_on(int port);
    int orders[$][$];
    int unsigned id;
    fabric_plan_t plan;
    req_hdr_t hdr;
    longint base;
    plan = plan_default();
    plan.hold = 1'b1;
    base = page('h300 + 8 * port);

    // three pieces of four beats
    orders = '{'{1, 0, 2}, '{2, 1, 0}, '{0, 2, 1}, '{1, 2, 0}, '{2, 0, 1}, '{0, 1, 2}};
    foreach (orders[i]) begin
      id = push_planned(port, read_at(base + 64 * (i % 3), 192), plan);
      wait_issued(id, 3);
      script_pieces(port, id, orders[i]);
      wait_done(id);
    end

    // unaligned, so the first piece rotates into two port beats
    orders = '{'{1, 0, 2, 3}, '{3, 2, 1, 0}, '{0, 3, 1, 2}};
    foreach (orders[i]) begin
      id = push_planned(port, read_at(base + 1024 + 64 * i + 5, 192), plan);
      wait_issued(id, 4);
      script_pieces(port, id, orders[i]);
      wait_done(id);
    end

    // pieces paused inside and between them by idle cycles (-1)
    id = push_planned(port, read_at(base + 2048 + 11, 181), plan);
    wait_issued(id, 3);
    script_beats(port, id, '{1, -1, 1, 1, 1, 0, 0, -1, 0, 0, 2, 2, 2, -1, 2});
    wait_done(id);
    id = push_planned(port, read_at(base + 2048 + 512, 192), plan);
    wait_issued(id, 3);
    script_beats(port, id, '{0, 0, -1, 0, 0, 1, -1, 1, 1, -1, -1, 1, 2, 2, -1, 2, 2});
    wait_done(id);
    id = push_planned(port, read_at(base + 2048 + 768, 192), plan);
    wait_issued(id, 3);
    script_beats(port, id, '{1, 1, 1, -1, 1, 2, -1, 2, 2, 2, 0, 0, -1, 0, -1, -1, 0});
    wait_done(id);

    // single-beat pieces
    orders = '{'{1, 0}, '{0, 1}};
    foreach (orders[i]) begin
      id = push_planned(port, read_at(page('h200 + 8 * port) + 128 * i + 48, 32), plan);
      wait_issued(id, 2);
      script_pieces(port, id, orders[i]);
      wait_done(id);
    end
    orders = '{'{2, 1, 0}, '{1, 0, 2}, '{0, 2, 1}, '{2, 0, 1}};
    foreach (orders[i]) begin
      id = push_planned(port, read_at(base + 3072 + 192 * i + 48, 96), plan);
      wait_issued(id, 3);
      script_pieces(port, id, orders[i]);
      wait_done(id);
    end

    // two parents at once, their pieces crossed
    begin
      int unsigned other;
      id = push_planned(port, read_at(base + 4096 + 16, 112), plan);
      other = push_planned(port, read_at(base + 4096 + 512, 128), plan);
      wait_issued(id, 2);
      wait_issued(other, 2);
      script_pieces(port, id, '{1});
      script_pieces(port, other, '{1});
      script_pieces(port, id, '{0});
      script_pieces(port, other, '{0});
      wait_done(id);
      wait_done(other);

      // single-beat pieces, so the two parents alternate at stage 4 in every cycle
      id = push_planned(port, read_at(base + 4096 + 768 + 48, 32), plan);
      other = push_planned(port, read_at(base + 4096 + 896 + 48, 32), plan);
      wait_issued(id, 2);
      wait_issued(other, 2);
      script_beats(port, id, '{1});
      script_beats(port, other, '{1});
      script_beats(port, id, '{0});
      script_beats(port, other, '{0});
      wait_done(id);
      wait_done(other);
    end
    merge_resume_orders(port);
  endtask

  function automatic void script_idle(int port, int cycles);
    script_entry_t entry;
    entry.id = 0;
    entry.piece = -1;
    repeat (cycles)
      fabric_script[port].push_back(entry);
  endfunction

  // RESUME ORDERS
  // The beat orders of the resume model's counterexamples, on a read of 1, 4 and 2 beats that
  // starts 64 bytes below a 256-byte granule boundary, the same read with a last piece of one
  // beat, and a read of two one-beat pieces. The model printed one idle gap for each order,
  // which is swept here a few cycles either side.
  task automatic merge_resume_orders(int port);
    fabric_plan_t plan;
    int unsigned id;
    int unsigned other;
    longint base;
    plan = plan_default();
    plan.hold = 1'b1;
    base = page('h305 + 8 * port);

    // piece 1, piece 0 in the next cycle, a gap, then piece 2: the walk ends on a beat in
    // stage 5 (gap 4), on one moving into stage 4 (gap 6) or before piece 2 arrives (gap 8).
    // A piece 2 of one beat leaves no later beat to keep the walk waiting.
    for (int gap = 0; gap <= 12; gap++) begin
      id = push_planned(port, read_at(base + 128 * (gap % 8) + 48, 112), plan);
      wait_issued(id, 3);
      script_pieces(port, id, '{1, 0});
      script_idle(port, gap);
      script_pieces(port, id, '{2});
      wait_done(id);
      id = push_planned(port, read_at(base + 128 * (gap % 8) + 48, 96), plan);
      wait_issued(id, 3);
      script_pieces(port, id, '{1, 0});
      script_idle(port, gap);
      script_pieces(port, id, '{2});
      wait_done(id);
    end

    // piece 0, a gap, then pieces 1 and 2 in order: at gap 1 the first read of piece 1 meets
    // the write of piece 0 at one edge
    for (int gap = 0; gap <= 3; gap++) begin
      id = push_planned(port, read_at(base + 1024 + 128 * gap + 48, 112), plan);
      wait_issued(id, 3);
      script_pieces(port, id, '{0});
      script_idle(port, gap);
      script_pieces(port, id, '{1, 2});
      wait_done(id);
    end

    // two reads: the first one's pieces 1 and 0, a gap, the other's piece 0, then the first
    // one's piece 2 right behind it while drained beats of piece 1 may still wait (gap 6)
    for (int gap = 2; gap <= 10; gap++) begin
      id = push_planned(port, read_at(base + 2048 + 128 * (gap % 8) + 48, 112), plan);
      other = push_planned(port, read_at(base + 3072 + 128 * (gap % 8) + 48, 32), plan);
      wait_issued(id, 3);
      wait_issued(other, 2);
      script_pieces(port, id, '{1, 0});
      script_idle(port, gap);
      script_pieces(port, other, '{0});
      script_pieces(port, id, '{2});
      script_pieces(port, other, '{1});
      wait_done(id);
      wait_done(other);
    end
  endtask

  // The resume point is kept per parent, so an order that leaves one standing runs on every
  // parent in turn. Parked reads hold all parents but one, so each read of the order takes the
  // parent that the oldest parked read has just given back, and a new parked read then takes it
  // again. Twelve idle cycles put piece 2 well after the walk has ended, so that stage 4 takes
  // the resume point from its flops. Piece 0 takes one to four beats in rotation, so that
  // neighbouring turns resume at different blocks.
  task automatic merge_resume_parents(int port);
    fabric_plan_t plan;
    int unsigned id;
    int unsigned old;
    int unsigned parked[$];
    longint base;
    int first_beats;
    plan = plan_default();
    plan.hold = 1'b1;
    base = page('h306 + 8 * port);
    for (int i = 0; i < PARENTS - 1; i++)
      parked.push_back(push_planned(port, read_at(page('h208 + 4 * port) + 128 * (i % 8) + 48, 32), plan));
    wait_issued(parked[$], 2);
    for (int k = 0; k < PARENTS; k++) begin
      if (k > 0) begin
        old = parked.pop_front();
        unpark(port, old);
        wait_done(old);
      end
      first_beats = 1 + k % 4;
      id = push_planned(port, read_at(base + 128 * (k % 8) + 64 - 16 * first_beats, 16 * first_beats + 96), plan);
      wait_issued(id, 3);
      script_pieces(port, id, '{1, 0});
      script_idle(port, 12);
      script_pieces(port, id, '{2});
      wait_done(id);
      parked.push_back(push_planned(port, read_at(page('h208 + 4 * port) + 128 * (k % 8) + 48, 32), plan));
      wait_issued(parked[$], 2);
    end
    finish_parked(port, parked);
  endtask

  // Two parked reads leave 68 beats in the buffer, which a slice with no read going on spreads
  // over both banks in turn. Two reads then each have one beat buffered and drained, one after
  // the other, so the second beat takes the slot that the first has just left.
  task automatic merge_slot_reuse(int port);
    fabric_plan_t plan;
    int unsigned parked[2];
    int unsigned pair[2];
    int order[$];
    plan = plan_default();
    plan.hold = 1'b1;
    parked[0] = push_planned(port, read_at(page('h328), 1024), plan);
    parked[1] = push_planned(port, read_at(page('h329), 192), plan);
    pair[0] = push_planned(port, read_at(page('h208) + 48, 32), plan);
    pair[1] = push_planned(port, read_at(page('h208) + 176, 32), plan);
    wait_issued(pair[1], 2);
    for (int k = 1; k < 16; k++)
      order.push_back(k);
    script_pieces(port, parked[0], order);
    script_pieces(port, parked[1], '{1, 2});
    foreach (pair[i]) begin
      script_pieces(port, pair[i], '{1});
      script_beats(port, pair[i], '{-1, -1, -1, -1});
      script_pieces(port, pair[i], '{0});
      script_beats(port, pair[i], '{-1, -1, -1, -1});
    end
    script_pieces(port, parked[0], '{0});
    script_pieces(port, parked[1], '{0});
    wait_done(pair[0]);
    wait_done(pair[1]);
    wait_done(parked[0]);
    wait_done(parked[1]);
  endtask

  task automatic run_merge_order();
    fabric_knobs_t knobs;
    watchdog = 60000;
    standard_windows();
    all_fabrics(fabric_default());

    fork
      merge_order_on(0);
      merge_order_on(1);
      merge_order_on(2);
      merge_order_on(3);
    join
    drain();
    fork
      merge_resume_parents(0);
      merge_resume_parents(1);
      merge_resume_parents(2);
      merge_resume_parents(3);
    join
    drain();
    merge_slot_reuse(0);
    drain();

    // reads and writes mixed, every piece answered out of order
    knobs = fabric_default();
    knobs.latency_min = 4;
    knobs.latency_max = 60;
    all_fabrics(knobs);
    mixed_regions(512);
    generate_all(1'b1, 500);
    all_ports_ready(READY_RANDOM, 800);
    wait_cycles(3000);
    drain();
    check_stats();
  endtask

  // PORT BACKPRESSURE
  task automatic run_port_backpressure();
    fabric_knobs_t knobs;
    longint sent_before[PORTS];
    watchdog = 40000;
    standard_windows();
    knobs = fabric_default();
    knobs.latency_min = 4;
    knobs.latency_max = 16;
    all_fabrics(knobs);
    mixed_regions(256);
    generate_all(1'b1, 800);
    wait_cycles(400);

    // port stopped while the fabric sends at full rate
    all_ports_ready(READY_OFF);
    for (int p = 0; p < PORTS; p++)
      sent_before[p] = fabric_beats_sent[p];
    wait_cycles(600);
    for (int p = 0; p < PORTS; p++)
      $display("port %0d: fabric sent %0d beats while cpl_ready was low for 600 cycles", p,
               fabric_beats_sent[p] - sent_before[p]);
    all_ports_ready(READY_ALWAYS);
    wait_cycles(300);

    // patterns
    for (int p = 0; p < PORTS; p++) begin
      port_knobs[p].ready_mode = READY_BURST;
      port_knobs[p].burst_on = 1 + p;
      port_knobs[p].burst_off = 20 - 3 * p;
    end
    wait_cycles(800);
    all_ports_ready(READY_RANDOM, 300);
    wait_cycles(800);
    all_ports_ready(READY_OFF);
    wait_cycles(300);
    all_ports_ready(READY_RANDOM, 600);
    drain();
    check_stats();
  endtask

  // UNMATCHED READS AHEAD OF A WRITE
  // The edge at which one watched header is first presented, and the completion beats of one
  // port in the order the port takes them.
  int unsigned watch_id = 0;
  int          watch_port = 0;
  longint      watch_presented = -1;
  bit          collect_beats = 1'b0;
  cpl_hdr_t    collected[$];

  always @(posedge clk_core) begin
    if (watch_id != 0 && watch_presented < 0 && req_valid[watch_port] &&
        req_hdr[watch_port].prefix[31:0] == watch_id)
      watch_presented = cycle;
    if (collect_beats && cpl_valid[watch_port] && cpl_ready[watch_port] && rst_core_n)
      collected.push_back(cpl_hdr[watch_port]);
  end

  // With cpl_ready low, unmatched reads go in one at a time for as long as req_ready and
  // req_np_ready let the port present them, and a write to a mapped window follows once they
  // have settled. The pipeline is then quiet but for the stuck reads, so the write meets no
  // contention. It must be taken at the first edge it is presented and reach fab_req within the
  // header latency of 6 cycles (Mattoon-P2P interface, Throughput and latency). The UR
  // completions then go out in acceptance order.
  task automatic posted_behind_unmatched(int port);
    int unsigned reads[$];
    int unsigned returned[$];
    int unsigned write;
    int unsigned id;
    int lengths[$];
    int length;
    int waited;
    longint pushed;
    bench_request r;
    lengths = '{1, 1024, 7, 300, 16, 64, 2, 513};
    port_knobs[port].ready_mode = READY_OFF;
    wait_cycles(4);

    // reads while the port may present them
    forever begin
      @(negedge clk_core);
      if (!req_np_ready[port] || !req_ready[port] || reads.size() == 24)
        break;
      length = lengths[reads.size() % lengths.size()];
      id = push(port, read_at(page('h050 + reads.size()) + 1024 - length, length));
      waited = 0;
      while (find(id) == null && waited < 16) begin
        @(posedge clk_core);
        waited++;
      end
      if (find(id) == null) begin
        returned.push_back(id);
        break;
      end
      reads.push_back(id);
      wait_cycles(4);
    end
    if (reads.size() < 3)
      fail($sformatf("test setup: port %0d took only %0d unmatched reads with cpl_ready low", port, reads.size()));
    wait_cycles(20);
    if (!cpl_valid[port])
      fail($sformatf("port %0d: no UR completion presented 20 cycles after %0d unmatched reads", port, reads.size()));
    $display("port %0d: %0d unmatched reads taken with cpl_ready low, req_np_ready=%0b req_ready=%0b%s", port,
             reads.size(), req_np_ready[port], req_ready[port],
             returned.size() ? ", one more held at the port" : "");

    // the write
    watch_port = port;
    watch_presented = -1;
    @(negedge clk_core);
    write = push(port, write_at(page('h100) + 64, 16));
    watch_id = write;
    pushed = cycle;
    while (issued(write) == 0) begin
      @(posedge clk_core);
      if (watch_presented < 0 && cycle > pushed + 3)
        fail($sformatf("port %0d: write %0d could not be presented behind %0d unmatched reads, a read is held at %s",
                       port, write, reads.size(), "the port with req_ready low"));
      if (watch_presented >= 0 && cycle > watch_presented + 7) begin
        r = find(write);
        fail($sformatf("port %0d: write %0d, first presented at edge %0d, %s by edge %0d, %s %s %0d unmatched reads %s",
                       port, write, watch_presented, "not on fab_req within the 6-cycle header latency",
                       watch_presented + 7,
                       r == null ? "never accepted" : $sformatf("accepted at edge %0d", r.accept_cycle),
                       "and waits behind", reads.size(), "whose UR completions wait with cpl_ready low"));
      end
    end
    r = find(write);
    if (r.accept_cycle != watch_presented || r.issue_cycle[0] - watch_presented - 1 > 6)
      fail($sformatf("port %0d: write %0d presented at edge %0d, accepted at %0d and steered at %0d, %s", port, write,
                     watch_presented, r.accept_cycle, r.issue_cycle[0], "later than 6 cycles after its presentation"));
    watch_id = 0;
    wait_cycles(20);

    // the completions, in acceptance order
    collect_beats = 1'b1;
    port_knobs[port].ready_mode = READY_ALWAYS;
    foreach (returned[i])
      reads.push_back(returned[i]);
    foreach (reads[i])
      wait_done(reads[i], 2000);
    collect_beats = 1'b0;
    if (collected.size() != reads.size())
      fail($sformatf("port %0d: %0d completion beats for %0d unmatched reads", port, collected.size(), reads.size()));
    foreach (reads[i]) begin
      req_hdr_t hdr;
      hdr = find(reads[i]).model.hdr;
      if (collected[i].requester != hdr.requester || collected[i].tag != hdr.tag)
        fail($sformatf("port %0d: UR completion %0d is for requester %h tag %h, expected request %0d (%h tag %h)", port,
                       i, collected[i].requester, collected[i].tag, reads[i], hdr.requester, hdr.tag));
      if (collected[i].lower_addr != {hdr.addr[4:0], 2'b00} || collected[i].poisoned)
        fail($sformatf("port %0d: UR completion of request %0d has lower_addr %h poisoned %0b, expected %h and 0", port,
                       reads[i], collected[i].lower_addr, collected[i].poisoned, {hdr.addr[4:0], 2'b00}));
    end
    collected.delete();
  endtask

  // POSTED WRITES PASS READS
  // Measures the write rate of a port whose reads are all waiting.
  task automatic write_rate(string label);
    longint start[PORTS];
    longint rate[PORTS];
    int window;
    window = 600;
    wait_cycles(100);
    for (int p = 0; p < PORTS; p++)
      start[p] = port_writes[p];
    wait_cycles(window);
    for (int p = 0; p < PORTS; p++) begin
      rate[p] = (port_writes[p] - start[p]) * 1000 / window;
      if (rate[p] < 995)
        fail($sformatf("%s: port %0d took %0d writes per 1000 cycles while its reads waited", label, p, rate[p]));
    end
    $display("%s: writes per 1000 cycles %0d %0d %0d %0d", label, rate[0], rate[1], rate[2], rate[3]);
  endtask

  task automatic run_posted_pass();
    fabric_knobs_t knobs;
    watchdog = 40000;
    standard_windows();
    knobs = fabric_default();
    knobs.latency_min = 4;
    knobs.latency_max = 20;
    all_fabrics(knobs);

    // switch port 5 stops answering; reads to it hold every tag
    for (int p = 0; p < PORTS; p++)
      fabric_knobs[p].silent_ports = 8'b0010_0000;
    regions.delete();
    add_region(page('h300) + 64, page('h100), 1, 256, 0, 1, 64, 1, 0);
    add_region(page('h100), page('h100), 1, 1, 0, 1, 128, 0, 1);
    for (int p = 0; p < PORTS; p++) begin
      port_knobs[p].generate_on = 1'b1;
      port_knobs[p].read_permille = 1000;
    end
    wait_cycles(500);
    for (int p = 0; p < PORTS; p++)
      if (req_np_ready[p])
        fail($sformatf("port %0d: req_np_ready still high with every tag held by a silent peer", p));
    write_rate("silent peer");
    for (int p = 0; p < PORTS; p++)
      fabric_knobs[p].silent_ports = '0;
    drain();

    // non-posted credit withheld
    regions.delete();
    add_region(page('h200), page('h100), 1, 1, 0, 1, 128, 1, 0);
    add_region(page('h100), page('h100), 1, 1, 0, 1, 64, 0, 1);
    for (int p = 0; p < PORTS; p++)
      fabric_knobs[p].hold_np = 1'b1;
    generate_all(1'b1, 500);
    wait_cycles(300);
    write_rate("non-posted credit withheld");
    for (int p = 0; p < PORTS; p++)
      fabric_knobs[p].hold_np = 1'b0;
    drain();

    // posted credit withheld: reads behind the stuck writes wait with them
    mixed_regions(128);
    generate_all(1'b1, 500);
    for (int p = 0; p < PORTS; p++)
      fabric_knobs[p].hold_posted = 1'b1;
    wait_cycles(600);
    for (int p = 0; p < PORTS; p++)
      fabric_knobs[p].hold_posted = 1'b0;
    wait_cycles(200);
    drain();

    // a write behind unmatched reads whose completions wait
    posted_behind_unmatched(1);
    drain();
    check_stats();
  endtask

  // TIMEOUTS
  // Silent pieces on chosen tags of one slice: piece 0 of a split read on the first split_places
  // tags, an unsplit read on the others. The slice gives out the lowest free tag, so parked reads
  // fill every tag below. Exactly one other tag is taken between the last place's allocation and
  // its notice, because the port stays out of the traffic until the notices are in.
  task automatic timeout_places(int port, int places[$], int split_places, bit traffic_after);
    int unsigned place_ids[$];
    int unsigned parked[$];
    int unsigned last;
    int next_tag;
    int waited;
    longint notices_before;
    fabric_plan_t held;
    fabric_plan_t split_plan;
    fabric_plan_t silent_plan;
    notices_before = sb.notices[port];
    held = plan_default();
    held.hold = 1'b1;
    split_plan = plan_default();
    split_plan.silent_pieces = 1;
    split_plan.hold_pieces = 2;
    silent_plan = plan_default();
    silent_plan.silent_pieces = 1;

    next_tag = 0;
    foreach (places[k]) begin
      while (next_tag < places[k]) begin
        parked.push_back(push_planned(port, read_at(page('h100) + 64 * (next_tag % 16) + 3, 5), held));
        next_tag++;
      end
      if (k < split_places) begin
        place_ids.push_back(push_planned(port, read_at(page('h200) + 128 * k + 48, 32), split_plan));
        next_tag += 2;
      end
      else begin
        place_ids.push_back(push_planned(port, read_at(page('h100) + 1024 + 7, 9), silent_plan));
        next_tag++;
      end
    end
    last = push_planned(port, read_at(page('h100) + 2048, 16), held);
    wait_issued(last, 1);
    foreach (places[k])
      if (find(place_ids[k]).tag[0] != places[k])
        fail($sformatf("test setup: the silent piece of request %0d took tag %0d, not %0d", place_ids[k],
                       find(place_ids[k]).tag[0], places[k]));
    foreach (parked[i])
      release_held(port, parked[i]);
    for (int k = 0; k < split_places; k++)
      release_held(port, place_ids[k]);
    release_held(port, last);

    waited = 0;
    while (sb.notices[port] < notices_before + places.size()) begin
      @(posedge clk_core);
      if (++waited > 10 * sb.timeout_ticks + 4000)
        fail($sformatf("only %0d of %0d timeouts reported for slice %0d", sb.notices[port] - notices_before,
                       places.size(), port));
    end
    foreach (place_ids[k])
      unpark(port, place_ids[k]);
    for (int k = 0; k < split_places; k++)
      wait_done(place_ids[k], 1000);
    if (traffic_after) begin
      port_knobs[port].generate_on = 1'b1;
      port_knobs[port].read_permille = 300;
    end
  endtask

  // Piece 1 of three times out while piece 2 is still live. Parked reads, and piece 0 held
  // back, keep every other tag for half a timeout period, so piece 2 takes its tag that much
  // later than piece 1 and times out well after it. Once the CA is out, two split reads take
  // parents: the parent on offer, and then the lowest free one, which would be the failed read's
  // own had it been freed with piece 2's tag still live. They come 100 cycles after the CA,
  // which leaves time for such a free and the clear of the failed read's slots before it.
  // Neither piece 2's completion nor the late one of the retired piece 1 may touch them. Both
  // are dropped, and the new reads complete in order. A split read ahead of all this makes the
  // failed read and the first new read take parents 0 and 1.
  task automatic timeout_live_sibling(int port);
    fabric_plan_t plan;
    int unsigned parked[$];
    int unsigned first;
    int unsigned failing;
    int unsigned next[2];
    longint notices_before;
    int waited;
    notices_before = sb.notices[port];
    first = push(port, read_at(page('h200 + 4 * port) + 48, 32));
    wait_done(first);
    plan = plan_default();
    plan.hold = 1'b1;
    for (int i = 0; i < FABRIC_TAGS - 2; i++)
      parked.push_back(push_planned(port, read_at(page('h100 + 4 * port) + 64 * (i % 16) + 3, 5), plan));
    plan = plan_default();
    plan.silent_pieces = 2;
    plan.hold_pieces = 5;
    failing = push_planned(port, read_at(page('h300 + 4 * port) + 48, 112), plan);
    wait_issued(failing, 2);
    wait_cycles(5 * sb.timeout_ticks);
    if (issued(failing) != 2)
      fail($sformatf("test setup: request %0d issued piece 2 while parked reads held every other tag", failing));
    script_pieces(port, failing, '{0});
    foreach (parked[i])
      unpark(port, parked[i]);
    wait_issued(failing, 3, 200);
    waited = 0;
    while (sb.notices[port] == notices_before) begin
      @(posedge clk_core);
      if (++waited > 10 * sb.timeout_ticks + 4000)
        fail($sformatf("request %0d: piece 1 not timed out", failing));
    end
    wait_done(failing, 1000);
    wait_cycles(100);
    plan = plan_default();
    plan.hold = 1'b1;
    next[0] = push_planned(port, read_at(page('h301 + 4 * port) + 48, 112), plan);
    next[1] = push_planned(port, read_at(page('h302 + 4 * port) + 48, 112), plan);
    wait_issued(next[1], 3);
    release_held(port, failing);
    wait_cycles(100);
    unpark(port, failing);
    wait_cycles(100);
    script_pieces(port, next[0], '{1, 0, 2});
    script_pieces(port, next[1], '{1, 0, 2});
    wait_done(next[0]);
    wait_done(next[1]);
  endtask

  task automatic run_timeout();
    int ticks;
    int unsigned silent[$];
    int unsigned middle;
    fabric_plan_t plan;
    raw_beat_t raw;
    int waited;
    watchdog = 40000;
    ticks = 150;
    standard_windows();
    set_timeout(ticks);
    all_fabrics(fabric_default());

    regions.delete();
    add_region(page('h100), page('h100), 1, 1, 0, 1, 32, 1, 1);
    fork
      timeout_places(3, '{23, 176, 230}, 2, 1'b1);
      begin
        // port 0: unsplit reads left unanswered, allocated at different phases of the sweep
        plan = plan_default();
        plan.silent_pieces = 1;
        for (int i = 0; i < 4; i++) begin
          silent.push_back(push_planned(0, read_at(page('h100) + 4096 * i + 16, 16 + 8 * i), plan));
          wait_cycles(97 + 61 * i);
        end

        // port 1: the middle piece of three is never answered
        plan.silent_pieces = 2;
        middle = push_planned(1, read_at(page('h300) + 128, 192), plan);

        // traffic that cycles through the tags while the timeouts run
        for (int p = 0; p < PORTS - 1; p++) begin
          port_knobs[p].generate_on = 1'b1;
          port_knobs[p].read_permille = 300;
        end

        // cfg_out stops while the first timeouts fall due, so their event words queue in the
        // configuration unit and in the tracker, and come out late by up to the stall
        waited = 0;
        while (sb.timeouts_total < 8) begin
          @(posedge clk_core);
          if (++waited > 10 * ticks + 4000)
            fail($sformatf("only %0d of 8 timeouts reported", sb.timeouts_total));
          if (waited == 600) begin
            sb.event_slack = int'($ceil(1400.0 * period_ns / 10.0)) + sb.two_sweeps + 10;
            u_cfg.ready_permille = 0;
          end
          if (waited == 2000)
            u_cfg.ready_permille = 1000;
        end
        u_cfg.ready_permille = 1000;
        sb.event_slack = 0;

        // late completions for the retired tags, a tag of another slice and a free tag
        foreach (silent[i])
          unpark(0, silent[i]);
        unpark(1, middle);
        raw.hdr = '0;
        raw.data = '0;
        raw.hdr.tag = {2'd2, 8'h5A};
        raw.hdr.count = 5'd16;
        fabric_raw[0].push_back(raw);
        for (int t = 255; t >= 0; t--)
          if (sb.tag_owner[3][t] == null) begin
            raw.hdr.tag = {2'd3, 8'(t)};
            fabric_raw[3].push_back(raw);
            break;
          end
      end
    join

    // tags keep cycling for a further timeout period, so early reuse of a retired tag shows
    wait_cycles(12 * ticks);
    drain();

    // Slices 0 and 1 each time out one more tag, unsplit on slice 0 and piece 0 of a split read
    // on slice 1, and slice 2 a middle piece whose last piece is still live. A timeout period
    // after the notices, when the tracker frees them, every tag of every slice must be free
    // again, and so must every buffer beat. The wait first lets the tags retired above come free,
    // since the places count on the lowest free tag. The period is doubled here, so that the
    // parked reads of slice 2 can hold their tags for half of it.
    wait_cycles(10 * ticks + 1100);
    set_timeout(2 * ticks);
    fork
      timeout_places(0, '{181}, 0, 1'b0);
      timeout_places(1, '{142}, 1, 1'b0);
      timeout_live_sibling(2);
    join
    drain();
    wait_cycles(20 * ticks);
    fork
      begin
        audit_tags(0);
        fill_buffer(0);
      end
      begin
        audit_tags(1);
        fill_buffer(1);
      end
      begin
        audit_tags(2);
        fill_buffer(2);
      end
      begin
        audit_tags(3);
        fill_buffer(3);
      end
    join
    drain();
    check_stats();
  endtask

  // WINDOW UPDATES
  task automatic run_window_update();
    fabric_knobs_t knobs;
    logic [63:0] value;
    window_t written;
    int index;
    int base;
    watchdog = 60000;
    set_window(11, 'h0F0, 'h4FF, 0, 0, port_list(0));
    set_window(1, 'h200, 'h2FF, 1, 0, port_list(2, 3));
    set_window(2, 'h300, 'h3FF, 2, 0, port_list(4, 5, 6, 7));
    set_window(3, 'h100, 'h1FF, 0, 0, port_list(1));
    knobs = fabric_default();
    knobs.latency_min = 4;
    knobs.latency_max = 30;
    all_fabrics(knobs);
    regions.delete();
    add_region(page('h0F0), page('h410), 4, 1, 0, 1, 256, 1, 1);
    add_region(page('h0F0), page('h410), 2, 64, 40, 48, 48, 1, 1);
    add_region(page('h1F0), page('h20), 1, 1, 0, 200, 1024, 1, 1, 1'b1);
    generate_all(1'b1, 500);
    all_ports_ready(READY_RANDOM, 900);
    wait_cycles(200);

    for (int n = 0; n < 24; n++) begin
      index = 1 + rand_below(state, 5);
      base = 'h0F0 + rand_below(state, 'h400);
      written = make_window(base, base + rand_below(state, 'h40), rand_below(state, 8) != 0, rand_below(state, 4),
                            rand_below(state, 5), 24'(rand_next(state)));
      u_cfg.write_window(index, written);
      wait_cycles(rand_range(state, 10, 120));
    end
    drain();

    // read back every window of every slice
    for (int s = 0; s < PORTS; s++)
      for (int w = 0; w < WINDOWS; w++) begin
        written = sb.window(w);
        u_cfg.expect_reg(s, int'(SLICE_WINDOW_READ) + 4 * w, {written.base, 12'h0});
        u_cfg.expect_reg(s, int'(SLICE_WINDOW_READ) + 4 * w + 1, {written.limit, 12'h0});
        u_cfg.expect_reg(s, int'(SLICE_WINDOW_READ) + 4 * w + 2, 64'(written.target));
      end
    check_stats();
  endtask

  // CORE RESET
  // Resets in mid-traffic: two in random traffic, and one while more drains are owed on every
  // port than the release engine's queue holds.
  task automatic run_core_reset();
    fabric_knobs_t knobs;
    bit [PORTS-1:0] read_ports;
    bit all_open;
    int waited;
    watchdog = 40000;
    standard_windows();
    set_timeout(400);
    knobs = fabric_default();
    knobs.latency_min = 4;
    knobs.latency_max = 60;
    all_fabrics(knobs);
    mixed_regions(1024);
    generate_all(1'b1, 600);
    all_ports_ready(READY_RANDOM, 700);

    for (int round = 0; round < 2; round++) begin
      wait_cycles(700 + 331 * round);
      for (int p = 0; p < PORTS; p++)
        read_ports[p] = ((p / 2) == round);
      reset_with_waiting(6 + 5 * round, read_ports);

      // windows are disabled again, so program them and run on
      standard_windows();
      set_timeout(400);
      generate_all(1'b1, 600);
    end
    wait_cycles(800);
    drain();
    check_stats();

    // full drain queue
    all_ports_ready(READY_ALWAYS);
    for (int p = 0; p < PORTS; p++)
      batch_push(p, 24, -1);
    for (int p = 0; p < PORTS; p++)
      batch_start(p);
    waited = 0;
    do begin
      @(posedge clk_core);
      all_open = 1'b1;
      for (int p = 0; p < PORTS; p++)
        all_open &= (batch_open[p] > 16);
      if (++waited > 1000)
        fail($sformatf("test setup: drains owed on the ports %0d %0d %0d %0d, never more than 16 on all at once",
                       batch_open[0], batch_open[1], batch_open[2], batch_open[3]));
    end while (!all_open);
    $display("core reset with %0d %0d %0d %0d drains owed", batch_open[0], batch_open[1], batch_open[2],
             batch_open[3]);
    reset_with_waiting(8, 4'b1010);

    // the same batch after the reset, to its end
    standard_windows();
    set_timeout(400);
    for (int p = 0; p < PORTS; p++)
      batch_push(p, 24, -1);
    for (int p = 0; p < PORTS; p++)
      batch_start(p);
    for (int p = 0; p < PORTS; p++)
      batch_check(p);
    drain();
    check_stats();

    reset_with_answer_waiting();
  endtask

  // A register read's first answer word waits on cfg_out under cfg_out_ready low, and the reset
  // is asserted with cfg_out_ready high from then on. No word may leave while rst_core_n is low.
  task automatic reset_with_answer_waiting();
    cfg_packet waiting;
    int waited;
    u_cfg.ready_permille = 0;
    waiting = u_cfg.packet(cfg_header(CFG_OP_READ, 3, int'(SLICE_STAT_LATE)), CFG_ACK_READ, 1'b1, 1'b1);
    waiting.has_data = 1'b1;
    u_cfg.post(waiting);
    waited = 0;
    do begin
      @(posedge clk_core);
      if (++waited > 200)
        fail("test setup: the read's answer never waited on cfg_out");
    end while (!cfg_out_valid);
    wait_cycles(3);
    $display("core reset with answer word %h waiting on cfg_out", cfg_out_data);
    fork
      core_reset(6);
      begin
        @(posedge clk_core);
        #(period_ns * 0.3);
        u_cfg.ready_permille = 1000;
      end
    join
    u_cfg.expect_reg(3, int'(SLICE_STAT_LATE), 64'd0);
    check_stats();
  endtask

  // Holds a write through the reset on every port whose read_ports bit is low, presents a read
  // as soon as req_np_ready rises on the others, and leaves a register read waiting on cfg_in.
  task automatic reset_with_waiting(int length, bit [PORTS-1:0] read_ports);
    int unsigned waiting[PORTS];
    generate_all(1'b0, 600);
    for (int p = 0; p < PORTS; p++)
      port_drop[p] = 1'b1;
    fork
      core_reset(length);
      begin
        wait_cycles(3);
        for (int p = 0; p < PORTS; p++) begin
          if (read_ports[p])
            waiting[p] = push(p, read_at(page('h100) + 32 * p + 16, 4));
          else
            waiting[p] = push(p, write_at(page('h100) + 32 * p, 8));
        end
        u_cfg.post(read_packet(0, TOP_TIMEOUT_TICKS, 64'(TIMEOUT_TICKS_RESET)));
      end
    join

    // each waiting transfer goes in the first cycle its port can take it
    wait_cycles(40);
    for (int p = 0; p < PORTS; p++) begin
      longint first;
      first = read_ports[p] ? first_np_ready[p] : first_ready[p];
      if (find(waiting[p]) == null)
        fail($sformatf("port %0d: the request waiting through the reset was never taken", p));
      if (first < 0 || find(waiting[p]).accept_cycle != first)
        fail($sformatf("port %0d: the %s waiting through the reset was not taken in the first cycle %s (cycle %0d)",
                       p, read_ports[p] ? "read" : "write",
                       read_ports[p] ? "req_ready and req_np_ready were high" : "req_ready was high", first));
    end
    if (first_cfg_ready < 0 || u_cfg.first_accept_after_reset != first_cfg_ready)
      fail($sformatf("cfg_in_ready first high at cycle %0d, but the waiting packet went at cycle %0d",
                     first_cfg_ready, u_cfg.first_accept_after_reset));

    // every ready output rises at the fourth edge after the release, which is sampled at the fifth
    if (first_cfg_ready - release_cycle != 4)
      fail($sformatf("cfg_in_ready rose at edge %0d after the release of rst_core_n, not the fourth",
                     first_cfg_ready - release_cycle));
    for (int p = 0; p < PORTS; p++)
      if (first_ready[p] - release_cycle != 4 || first_np_ready[p] - release_cycle != 4)
        fail($sformatf("port %0d: req_ready rose at edge %0d and req_np_ready at edge %0d after the release of %s",
                       p, first_ready[p] - release_cycle, first_np_ready[p] - release_cycle,
                       "rst_core_n, not the fourth"));
    drain();
    check_stats();
  endtask

  function automatic cfg_packet read_packet(int slice, int addr, logic [63:0] expected);
    cfg_packet p;
    p = u_cfg.packet(cfg_header(CFG_OP_READ, slice, addr), CFG_ACK_READ, 1'b1, 1'b1);
    p.has_data = 1'b1;
    p.data_known = 1'b1;
    p.data = expected;
    return p;
  endfunction

  // DRAIN QUEUE BATCHES
  // Split reads whose later pieces come back first and sit in the merge buffer, and whose piece
  // 0s then follow back to back. Each piece 0 bypasses and hands a drain to the release engine.
  // The bypassed beats take the arbiter ahead of drained beats, so the drains wait, and more are
  // owed than the engine's queue of sixteen holds. The port sees a drain owed as a read whose
  // first beat it has taken and whose last it has not.
  int unsigned batch_ids[PORTS][$];
  int          batch_failing[PORTS];
  int          batch_read[PORTS][int unsigned];   // index in the batch, by requester and tag
  int          batch_open[PORTS];
  int          batch_open_peak[PORTS];
  cpl_hdr_t    batch_closing[PORTS][$];           // beats of the batch that end a read without data
  longint unsigned batch_state = 0;              // headers of their own, so later random traffic is unchanged

  always @(posedge clk_core)
    for (int p = 0; p < PORTS; p++)
      if (!rst_core_n) begin
        batch_read[p].delete();
        batch_open[p] = 0;
      end
      else if (cpl_valid[p] && cpl_ready[p] && batch_read[p].exists({cpl_hdr[p].requester, cpl_hdr[p].tag})) begin
        if (cpl_sop[p])
          batch_open[p]++;
        if (cpl_eop[p])
          batch_open[p]--;
        if (cpl_eop[p] && cpl_dw_en[p] == '0)
          batch_closing[p].push_back(cpl_hdr[p]);
        if (batch_open[p] > batch_open_peak[p])
          batch_open_peak[p] = batch_open[p];
      end

  // Reads of two one-beat pieces, parked. The read at index failing, if any, has a piece 1 of
  // four beats and a piece 2 of two, whose second beat is an error with the given status.
  function automatic void batch_push(int port, int count, int failing, logic [2:0] status = STATUS_UR);
    fabric_plan_t plan;
    longint addr;
    plan = plan_default();
    plan.hold = 1'b1;
    batch_ids[port].delete();
    batch_failing[port] = failing;
    batch_read[port].delete();
    batch_open[port] = 0;
    batch_open_peak[port] = 0;
    batch_closing[port].delete();
    if (batch_state == 0)
      batch_state = seed_state(seed, 98);
    for (int i = 0; i < count; i++) begin
      addr = page('h210 + 8 * port + i / 4) + 256 * (i % 4) + 48;
      if (i == failing) begin
        plan.error_piece = 2;
        plan.error_beat = 1;
        plan.error_status = status;
        batch_ids[port].push_back(push_planned(port, request(1'b0, addr, 112, batch_state), plan));
        plan = plan_default();
        plan.hold = 1'b1;
      end
      else
        batch_ids[port].push_back(push_planned(port, request(1'b0, addr, 32, batch_state), plan));
    end
  endfunction

  // Every piece 1 first, then every piece 0, and the failing read's piece 2 right behind the
  // seventeenth piece 0, while the drains of the reads before it are still owed.
  task automatic batch_start(int port);
    int failing;
    failing = batch_failing[port];
    wait_issued(batch_ids[port][$], 2);
    foreach (batch_ids[port][i])
      batch_read[port][find(batch_ids[port][i]).key] = i;
    foreach (batch_ids[port][i])
      script_pieces(port, batch_ids[port][i], '{1});
    script_idle(port, 8);
    foreach (batch_ids[port][i]) begin
      script_pieces(port, batch_ids[port][i], '{0});
      if (i == 16 && failing >= 0)
        script_pieces(port, batch_ids[port][failing], '{2});
    end
  endtask

  // The failing read gets its first 96 dwords in six port beats and then one CA for the 16
  // dwords of piece 2's second beat, and every other read of the batch completes.
  task automatic batch_check(int port);
    bench_request r;
    cpl_hdr_t closing;
    logic [61:0] owed;
    int failing;
    failing = batch_failing[port];
    foreach (batch_ids[port][i])
      wait_done(batch_ids[port][i]);
    $display("port %0d: at most %0d drains owed at once", port, batch_open_peak[port]);
    if (batch_open_peak[port] <= 16)
      fail($sformatf("test setup: port %0d had at most %0d drains owed at once, the queue holds 16", port,
                     batch_open_peak[port]));
    foreach (batch_ids[port][i]) begin
      r = find(batch_ids[port][i]);
      if (i == failing && !r.model.failed)
        fail($sformatf("port %0d: request %0d got no failure for the error beat of its piece 2", port, r.id()));
      if (i != failing && (r.model.failed || r.model.delivered != int'(r.model.hdr.length)))
        fail($sformatf("port %0d: request %0d of the batch ended with %0d of %0d dwords", port, r.id(),
                       r.model.delivered, r.model.hdr.length));
    end
    if (failing < 0)
      return;
    r = find(batch_ids[port][failing]);
    owed = r.model.hdr.addr + 62'd96;
    if (batch_closing[port].size() != 1)
      fail($sformatf("port %0d: %0d beats without data in the batch, expected the one CA of request %0d", port,
                     batch_closing[port].size(), r.id()));
    closing = batch_closing[port][0];
    if (closing.status != STATUS_CA || closing.byte_count != 13'd64 || closing.lower_addr != {owed[4:0], 2'b00} ||
        closing.poisoned)
      fail($sformatf("port %0d: request %0d closed by %s poisoned %0b, expected status %0d, 64 bytes, lower %h, %s",
                     port, r.id(), beat_text(closing, '0, 1'b0, 1'b1), closing.poisoned, STATUS_CA,
                     {owed[4:0], 2'b00}, "not poisoned"));
  endtask

  // REFERENCE RESET
  task automatic run_ref_reset();
    fabric_knobs_t knobs;
    fabric_plan_t plan;
    int ticks;
    int waited;
    watchdog = 40000;
    ticks = 200;
    standard_windows();
    set_timeout(ticks);
    knobs = fabric_default();
    knobs.latency_min = 4;
    knobs.latency_max = 60;
    all_fabrics(knobs);
    mixed_regions(256);
    generate_all(1'b1, 500);
    plan = plan_default();
    plan.silent_pieces = 1;
    void'(push_planned(0, read_at(page('h100) + 300, 8), plan));
    void'(push_planned(2, read_at(page('h100) + 700, 20), plan));
    wait_cycles(600);

    // clk_ref also stops for a while inside the reset
    @(posedge clk_ref);
    #2.1;
    rst_ref_n = 1'b0;
    wait_cycles(250);
    ref_running = 1'b0;
    wait_cycles(300);
    ref_running = 1'b1;
    wait_cycles(250);
    @(negedge clk_core);
    rst_ref_n = 1'b1;

    // the first core cycle after the reset
    @(negedge clk_core);
    void'(push_planned(1, read_at(page('h100) + 900, 12), plan));
    source_q[1].push_front(source_q[1].pop_back());
    u_cfg.post(read_packet(0, TOP_TIMEOUT_TICKS, 64'(ticks)));

    waited = 0;
    while (sb.timeouts_total < 3) begin
      @(posedge clk_core);
      if (++waited > 10 * ticks + 4000)
        fail($sformatf("only %0d of 3 timeouts reported", sb.timeouts_total));
    end
    drain();
    check_stats();
  endtask

  // RESERVATION
  // Parked reads reserve 124 beats, and a read across a 4 KB boundary takes the last 4 for its
  // piece 1, so its piece 2 of 16 beats waits. Pieces 1 and 0 then come back and drain, which
  // gives 4 beats back. Piece 2 is now the first piece outstanding, but it is not piece 0, so it
  // still waits until the parked reads give their beats back.
  task automatic reservation_by_position(int port);
    fabric_plan_t plan;
    int unsigned parked[$];
    int unsigned crossing;
    int waited;
    plan = plan_default();
    plan.hold = 1'b1;
    parked.push_back(push_planned(port, read_at(page('h340 + 4 * port), 1024), plan));
    parked.push_back(push_planned(port, read_at(page('h341 + 4 * port), 1024), plan));
    parked.push_back(push_planned(port, read_at(page('h342 + 4 * port) + 48, 80), plan));
    crossing = push_planned(port, read_at(page('h3FF) + 944, 336), plan);
    wait_issued(parked[2], 2);
    wait_issued(crossing, 2);
    if (piece_beats(crossing, 2) != 16)
      fail($sformatf("test setup: request %0d reserves %0d beats for piece 2, not 16", crossing,
                     piece_beats(crossing, 2)));
    script_pieces(port, crossing, '{1, 0});
    waited = 0;
    while (find(crossing).model.delivered < 80) begin
      @(posedge clk_core);
      if (++waited > 1000)
        fail($sformatf("request %0d: pieces 1 and 0 not delivered within 1000 cycles", crossing));
    end
    wait_cycles(100);
    if (issued(crossing) != 2)
      fail($sformatf("request %0d: piece 2 issued while other reads held 124 of the 128 buffer beats", crossing));
    foreach (parked[i])
      unpark(port, parked[i]);
    unpark(port, crossing);
    foreach (parked[i])
      wait_done(parked[i]);
    wait_done(crossing);
  endtask

  // A buffer read that yields to a write. Two 4 KB reads and seven reads of two one-beat pieces,
  // all with piece 0 held, write 127 beats with no read between them, so bank 0 fills and bank 1
  // keeps one free slot. The one-beat reads alternate between the banks, so the second one's beat
  // lies in bank 1. Its piece 0 starts a drain that reads bank 1, and the beat of an eighth such
  // read follows after a gap that each round moves by a cycle, until it meets the read with
  // bank 0 full.
  task automatic reservation_yield(int port);
    fabric_plan_t plan;
    int unsigned wide[2];
    int unsigned single[$];
    int order[$];
    plan = plan_default();
    plan.hold = 1'b1;
    for (int k = 1; k < 16; k++)
      order.push_back(k);
    for (int gap = 0; gap <= 3; gap++) begin
      wide[0] = push_planned(port, read_at(page('h360 + 4 * port), 1024), plan);
      wide[1] = push_planned(port, read_at(page('h361 + 4 * port), 1024), plan);
      single.delete();
      for (int i = 0; i < 8; i++)
        single.push_back(push_planned(port, read_at(page('h250 + 4 * port) + 128 * i + 48, 32), plan));
      wait_issued(single[7], 2);
      script_pieces(port, wide[0], order);
      script_pieces(port, wide[1], order);
      for (int i = 0; i < 7; i++)
        script_pieces(port, single[i], '{1});
      script_idle(port, 8);
      script_pieces(port, single[1], '{0});
      script_idle(port, gap);
      script_pieces(port, single[7], '{1});
      wait_done(single[1]);
      foreach (single[i])
        if (i != 1)
          script_pieces(port, single[i], '{0});
      script_pieces(port, wide[0], '{0});
      script_pieces(port, wide[1], '{0});
      foreach (single[i])
        wait_done(single[i]);
      wait_done(wide[0]);
      wait_done(wide[1]);
    end
  endtask

  task automatic run_reservation();
    fabric_plan_t plan;
    int unsigned wide[$];
    int unsigned narrow[$];
    int unsigned behind;
    longint writes_before;
    watchdog = 40000;
    standard_windows();
    all_fabrics(fabric_default());

    // port 0: three 4 KB reads of sixteen pieces with piece 0 held; the third finds the buffer reserved
    plan = plan_default();
    plan.hold_pieces = 1;
    for (int i = 0; i < 3; i++)
      wide.push_back(push_planned(0, read_at(page('h300 + i), 1024), plan));
    behind = push(0, read_at(page('h100), 16));

    // port 1: more split reads than parents, piece 0 held
    for (int i = 0; i < PARENTS + 6; i++)
      narrow.push_back(push_planned(1, read_at(page('h200) + 128 * i + 48, 32), plan));

    wait_cycles(600);
    if (find(wide[0]).issued != 16 || find(wide[1]).issued != 16)
      fail($sformatf("slice 0 issued %0d and %0d of 16 pieces of the first two reads with buffer space for both",
                     find(wide[0]).issued, find(wide[1]).issued));
    if (find(wide[2]).issued >= 4)
      fail("slice 0 issued a piece of the third read with the merge buffer fully reserved");
    if (issued(behind) != 0)
      fail("a read behind a read waiting for buffer space left first");
    if (sb.parents[1] != PARENTS)
      fail($sformatf("slice 1 holds %0d split reads, expected all %0d parents in use", sb.parents[1], PARENTS));

    // writes still pass the waiting reads
    regions.delete();
    add_region(page('h100), page('h100), 1, 1, 0, 1, 64, 0, 1);
    port_knobs[0].generate_on = 1'b1;
    port_knobs[0].read_permille = 0;
    port_knobs[1].generate_on = 1'b1;
    port_knobs[1].read_permille = 0;
    writes_before = port_writes[0];
    wait_cycles(300);
    if (port_writes[0] - writes_before < 295)
      fail($sformatf("port 0 took %0d writes in 300 cycles while a read waited for buffer space",
                     port_writes[0] - writes_before));
    port_knobs[0].generate_on = 1'b0;
    port_knobs[1].generate_on = 1'b0;

    foreach (wide[i]) begin
      unpark(0, wide[i]);
      wait_cycles(40);
    end
    foreach (narrow[i])
      unpark(1, narrow[i]);
    drain();
    fork
      reservation_by_position(2);
      reservation_yield(0);
      reservation_yield(1);
      reservation_yield(3);
    join
    drain();

    // heavy split traffic answered in any order
    regions.delete();
    add_region(page('h300), page('h100), 2, 1, 0, 256, 1024, 1, 0);
    add_region(page('h200), page('h100), 1, 64, 48, 32, 32, 1, 0);
    add_region(page('h100), page('h100), 1, 1, 0, 1, 64, 0, 1);
    for (int p = 0; p < PORTS; p++) begin
      fabric_knobs[p].latency_min = 2;
      fabric_knobs[p].latency_max = 150;
    end
    generate_all(1'b1, 900);
    wait_cycles(2500);
    drain();
    $display("peak reserved beats per slice %0d %0d %0d %0d, peak parents %0d %0d %0d %0d", sb.reserved_peak[0],
             sb.reserved_peak[1], sb.reserved_peak[2], sb.reserved_peak[3], sb.parents_peak[0], sb.parents_peak[1],
             sb.parents_peak[2], sb.parents_peak[3]);
    check_stats();
  endtask

  // CONFIGURATION
  task automatic run_config();
    window_t written[WINDOWS];
    int top_unknown[$];
    int slice_unknown[$];
    int bad_index[$];
    int unknown[$];
    watchdog = 60000;

    // reset values
    u_cfg.expect_reg(0, TOP_TIMEOUT_TICKS, 64'(TIMEOUT_TICKS_RESET));
    u_cfg.expect_reg(2, TOP_TIMEOUT_COUNT, 64'h0);
    for (int s = 0; s < PORTS; s++) begin
      for (int a = 'h40; a <= 'h43; a++)
        u_cfg.expect_reg(s, a, 64'h0);
      for (int w = 0; w < WINDOWS; w++)
        for (int k = 0; k < 3; k++)
          u_cfg.expect_reg(s, int'(SLICE_WINDOW_READ) + 4 * w + k, 64'h0);
    end

    // top registers
    u_cfg.write_reg(TOP_TIMEOUT_TICKS, 64'hFFFF_FFFF_FF12_3456);
    u_cfg.expect_reg(1, TOP_TIMEOUT_TICKS, 64'h12_3456);
    u_cfg.write_reg(TOP_TIMEOUT_COUNT, 64'h55);
    u_cfg.expect_reg(0, TOP_TIMEOUT_COUNT, 64'h0);
    u_cfg.write_reg(SLICE_STAT_UNMATCHED, 64'h77);
    u_cfg.write_reg('h80, 64'hFFFF_F000);
    set_timeout(int'(TIMEOUT_TICKS_RESET));

    // unknown addresses read as zero
    top_unknown = '{'h02, 'h17, 'h3F};
    slice_unknown = '{'h44, 'h7F, 'h83, 'hBF, 'hC0, 'hFF};
    foreach (top_unknown[i])
      u_cfg.expect_reg(0, top_unknown[i], 64'h0);
    for (int s = 0; s < PORTS; s++)
      foreach (slice_unknown[i])
        u_cfg.expect_reg(s, slice_unknown[i], 64'h0);

    // every window written and read back from every slice
    for (int w = 0; w < WINDOWS; w++) begin
      written[w] = make_window(52'(rand_next(state)), 52'(rand_next(state)), 1'(rand_next(state)),
                               rand_below(state, 4), rand_below(state, 5), 24'(rand_next(state)));
      u_cfg.write_window(w, written[w]);
    end
    bad_index = '{WINDOWS, 31, 200, 255};
    foreach (bad_index[i])
      u_cfg.write_window(bad_index[i], make_window(1, 2, 1, 0, 0, '1));

    // window 11 is the last, so the word after its target and those of index 12 read as zero
    for (int s = 0; s < PORTS; s++)
      for (int k = -1; k < 3; k++)
        u_cfg.expect_reg(s, int'(SLICE_WINDOW_READ) + 4 * WINDOWS + k, 64'h0);
    for (int s = 0; s < PORTS; s++)
      for (int w = 0; w < WINDOWS; w++) begin
        u_cfg.expect_reg(s, int'(SLICE_WINDOW_READ) + 4 * w, {written[w].base, 12'h0});
        u_cfg.expect_reg(s, int'(SLICE_WINDOW_READ) + 4 * w + 1, {written[w].limit, 12'h0});
        u_cfg.expect_reg(s, int'(SLICE_WINDOW_READ) + 4 * w + 2, 64'(written[w].target));
      end

    // unknown operations, then ordinary packets still parse
    unknown = '{0, 4, 7, 8, 9, 'hA, 'hC, 'hF};
    foreach (unknown[i])
      u_cfg.unknown_op(4'(unknown[i]), 3);
    u_cfg.expect_reg(3, TOP_TIMEOUT_TICKS, 64'(TIMEOUT_TICKS_RESET));

    // packets back to back with cfg_out stalling
    u_cfg.ready_permille = 400;
    for (int n = 0; n < 40; n++) begin
      case (rand_below(state, 4))
        0: u_cfg.post(read_packet(rand_below(state, 4), TOP_TIMEOUT_TICKS, 64'(TIMEOUT_TICKS_RESET)));
        1: u_cfg.post(read_packet(rand_below(state, 4), int'(SLICE_WINDOW_READ) + 4 * 3 + 1,
                                  {written[3].limit, 12'h0}));
        2: u_cfg.post(u_cfg.packet(cfg_header(4'h6, 0, n), CFG_ACK_ERROR, 1'b0, 1'b0));
        default: u_cfg.post(u_cfg.window_packet(WINDOWS + n, written[0]));
      endcase
    end
    wait_cfg_idle();
    u_cfg.ready_permille = 1000;

    // Windows high in the address map, one at a time. A page compare is split at bit 26 of the
    // page number, and the upper half set to every other bit, so a request one step of the upper
    // half outside the base or the limit misses and one a step inside hits, whichever bit of the
    // bound were wrong. Requests that run from the limit's page into the next one are unmatched,
    // which holds the compare of the last dword to the same test.
    for (int w = 0; w < WINDOWS; w++)
      set_window(w, 0, 0, 0, 0, '0, 1'b0);
    all_fabrics(fabric_default());
    for (int w = 0; w < WINDOWS; w++) begin
      longint upper;
      upper = 'h2AA_AAAA;
      set_window(w, (upper - 2) << 26, (upper << 26) | 'h155_5555, 0, 0, port_list(w % 8));
      wait_cfg_idle();
      for (int p = 0; p < PORTS; p++) begin
        void'(push(p, read_at(page(((upper - 3) << 26) | 'h3FF_FFFF) + 1000 + p, 6)));
        void'(push(p, read_at(page((upper - 2) << 26) + 8 * p, 6)));
        void'(push(p, read_at(page(((upper - 1) << 26) | 'h2F0_0F0F) + 8 * p, 6)));
        void'(push(p, write_at(page((upper << 26) | 'h155_5555) + 1000 + p, 6)));
        void'(push(p, read_at(page((upper << 26) | 'h155_5555) + 1020 + p, 8)));
        void'(push(p, write_at(page((upper << 26) | 'h155_5555) + 1016 + p, 12)));
        void'(push(p, read_at(page((upper + 1) << 26) + 8 * p, 6)));
        void'(push(p, write_at(page((upper + 1) << 26) + 8 * p, 6)));
      end
      drain();
      set_window(w, 0, 0, 0, 0, '0, 1'b0);
    end

    // unmatched requests with the standard map: nothing of them reaches the fabric
    standard_windows();
    for (int p = 0; p < PORTS; p++) begin
      void'(push(p, read_at(page('h050) + 8 * p, 4 + p)));
      void'(push(p, write_at(page('h050) + 8 * p, 2)));
      void'(push(p, read_at(page('h0EF) + 1020, 8)));
      void'(push(p, read_at(page('h1FF) + 1000, 30)));
      void'(push(p, write_at(page('h602) + 17, 300)));
      void'(push(p, read_at(page('h600) + 1000, 48)));
      void'(push(p, read_at(page('h100) + 64 * p, 16)));
      void'(push(p, read_at(page('h100) + 1023, 1)));
      void'(push(p, read_at(page('h601) + 1000, 48)));
      void'(push(p, write_at(page('h7FF) + 1010, 40)));
    end
    drain();

    // page crossings at window 7's bounds
    // The first two requests start and end inside window 7, so each leaves whole to port 4. Window 6
    // has the lower index and lies above, so only its base compare on the last dword keeps it out.
    for (int p = 0; p < PORTS; p++) begin
      void'(push(p, read_at(page('h0F0) + 1020 - p, 8)));
      void'(push(p, write_at(page('h0FE) + 1016 + p, 12)));
      void'(push(p, read_at(page('h0FF) + 1000 + p, 48)));
    end
    drain();
    check_stats();
  endtask

  // COMPLETION ERRORS
  // Error status in chosen places first, then random traffic in which the fabric returns an
  // error on some pieces, reorders, withholds credits and the port stalls.
  task automatic run_completion_error();
    fabric_knobs_t knobs;
    fabric_plan_t plan;
    int unsigned held[$];
    int unsigned parked[$];
    int unsigned id;
    int unsigned waiting;
    int failing_reads[PORTS];
    logic [63:0] value;
    watchdog = 60000;
    failing_reads = '{3, 8, 12, 16};
    standard_windows();
    all_fabrics(fabric_default());

    // port 0: unsplit reads with an error on the first beat, inside an aligned read and inside a rotated one
    plan = plan_default();
    plan.error_piece = 0;
    plan.error_beat = 0;
    plan.error_status = STATUS_UR;
    void'(push_planned(0, read_at(page('h100) + 64, 16), plan));
    plan.error_beat = 2;
    plan.error_status = STATUS_CA;
    void'(push_planned(0, read_at(page('h100) + 1024, 64), plan));
    plan.error_beat = 1;
    plan.error_status = STATUS_UR;
    void'(push_planned(0, read_at(page('h100) + 2048 + 9, 40), plan));

    // port 1: a later piece fails before piece 0 returns, so the CA owes every byte. Five parked
    // split reads take the lowest parents first, so the failing read has the sixth.
    plan = plan_default();
    plan.hold = 1'b1;
    for (int i = 0; i < 5; i++)
      parked.push_back(push_planned(1, read_at(page('h200 + 8) + 128 * i + 48, 32), plan));
    plan.error_piece = 1;
    plan.error_beat = 0;
    id = push_planned(1, read_at(page('h300 + 16) + 512 + 9, 250), plan);
    wait_issued(id, 2);
    script_beats(1, id, '{1});
    wait_cycles(60);
    if (!finished(id) || find(id).model.delivered != 0)
      fail($sformatf("request %0d: piece 1 failed before piece 0 returned, CA for all %0d bytes expected by now",
                     id, 4 * 250));
    unpark(1, id);
    foreach (parked[i])
      unpark(1, parked[i]);

    // port 2: piece 1 buffered, piece 0 closes the gap, piece 2 fails while those beats drain
    plan = plan_default();
    plan.hold = 1'b1;
    plan.error_piece = 2;
    plan.error_beat = 1;
    id = push_planned(2, read_at(page('h300 + 32) + 128 + 3, 250), plan);
    wait_issued(id, 4);
    script_pieces(2, id, '{1, 0});
    script_beats(2, id, '{2, 2});
    wait_done(id);
    unpark(2, id);

    // port 3: piece 0 fails while later pieces wait for buffer space
    plan = plan_default();
    plan.hold_pieces = 1;
    for (int i = 0; i < 2; i++)
      held.push_back(push_planned(3, read_at(page('h300 + 48 + i), 1024), plan));
    plan = plan_default();
    plan.error_piece = 0;
    plan.error_beat = 0;
    id = push_planned(3, read_at(page('h300 + 50), 1024), plan);
    wait_done(id);
    if (issued(id) >= 16)
      fail($sformatf("request %0d: every piece issued although the merge buffer was reserved", id));
    foreach (held[i])
      unpark(3, held[i]);
    drain();

    // port 2: with every parent held, a read waits for the parent of a read that fails. That
    // parent's slots are cleared before it is given out again, and the waiting read's second
    // piece returns first, so its beats sit in the buffer while its first piece is due.
    plan = plan_default();
    plan.hold = 1'b1;
    plan.error_piece = 0;
    plan.error_beat = 0;
    id = push_planned(2, read_at(page('h200 + 16) + 48, 32), plan);
    plan = plan_default();
    plan.hold = 1'b1;
    parked.delete();
    for (int i = 0; i < PARENTS - 1; i++)
      parked.push_back(push_planned(2, read_at(page('h200 + 16) + 128 * (i % 8) + 48, 32), plan));
    waiting = push_planned(2, read_at(page('h700 + 2) + 16, 1008), plan);
    wait_issued(parked[$], 2);
    wait_cycles(20);
    if (issued(waiting) != 0)
      fail($sformatf("request %0d issued while %0d split reads held every parent", waiting, PARENTS));
    unpark(2, id);
    wait_done(id);
    wait_issued(waiting, 2);
    script_pieces(2, waiting, '{1, 0});
    wait_done(waiting);
    foreach (parked[i])
      unpark(2, parked[i]);
    drain();

    // port 2: a read across a 4 KB boundary, whose second piece alone reserves 64 beats, fails on
    // its first piece before the second piece answers. Fifteen parked split reads make its parent
    // the sixteenth. The whole reservation must come back with the parent, which the full buffer
    // at the end of the run needs.
    plan = plan_default();
    plan.hold = 1'b1;
    parked.delete();
    for (int i = 0; i < 15; i++)
      parked.push_back(push_planned(2, read_at(page('h200 + 24) + 128 * (i % 8) + 48, 32), plan));
    plan = plan_default();
    plan.hold_pieces = 2;
    plan.error_piece = 0;
    plan.error_beat = 0;
    plan.error_status = STATUS_UR;
    id = push_planned(2, read_at(page('h0FF) + 1020, 1024), plan);
    wait_issued(id, 2);
    if (piece_beats(id, 1) != 64)
      fail($sformatf("test setup: request %0d reserves %0d beats for piece 1, not 64", id, piece_beats(id, 1)));
    wait_done(id);
    unpark(2, id);
    foreach (parked[i])
      unpark(2, parked[i]);
    drain();

    // Every port: more drains owed than the release engine's queue holds, and one read fails
    // while its drain waits, the 4th, 9th, 13th or 17th of 24 by port.
    for (int p = 0; p < PORTS; p++)
      batch_push(p, 24, failing_reads[p], p % 2 ? STATUS_CA : STATUS_UR);
    for (int p = 0; p < PORTS; p++)
      batch_start(p);
    for (int p = 0; p < PORTS; p++)
      batch_check(p);
    drain();

    // random traffic with errors
    for (int p = 0; p < PORTS; p++) begin
      knobs = fabric_default();
      knobs.latency_min = rand_range(state, 1, 20);
      knobs.latency_max = knobs.latency_min + rand_range(state, 0, 120);
      knobs.reorder = rand_below(state, 4) != 0;
      knobs.send_permille = rand_range(state, 500, 1000);
      knobs.posted_pool = rand_range(state, 1, 32);
      knobs.np_pool = rand_range(state, 1, 32);
      knobs.credit_delay = rand_range(state, 0, 12);
      knobs.error_permille = 20;
      fabric_knobs[p] = knobs;
      port_knobs[p].ready_mode = READY_RANDOM;
      port_knobs[p].ready_permille = rand_range(state, 300, 1000);
    end
    mixed_regions(1024);
    generate_all(1'b1, 600);
    u_cfg.ready_permille = 700;
    for (int n = 0; n < 10; n++) begin
      wait_cycles(rand_range(state, 100, 300));
      case (rand_below(state, 4))
        0: begin
          int p;
          p = rand_below(state, PORTS);
          fabric_knobs[p].hold_np = !fabric_knobs[p].hold_np;
        end
        1: begin
          int p;
          p = rand_below(state, PORTS);
          fabric_knobs[p].hold_posted = !fabric_knobs[p].hold_posted;
        end
        2: u_cfg.read_reg(rand_below(state, PORTS), 'h40 + rand_below(state, 4), value);
        default: begin
          int p;
          p = rand_below(state, PORTS);
          port_knobs[p].ready_permille = rand_range(state, 100, 1000);
        end
      endcase
    end
    for (int p = 0; p < PORTS; p++) begin
      fabric_knobs[p].hold_np = 1'b0;
      fabric_knobs[p].hold_posted = 1'b0;
    end
    drain();

    // every parent and every buffer beat is free again after the failures
    all_fabrics(fabric_default());
    all_ports_ready(READY_ALWAYS);
    u_cfg.ready_permille = 1000;
    fork
      begin
        audit_parents(0);
        fill_buffer(0);
      end
      begin
        audit_parents(1);
        fill_buffer(1);
      end
      begin
        audit_parents(2);
        fill_buffer(2);
      end
      begin
        audit_parents(3);
        fill_buffer(3);
      end
    join
    drain();
    check_stats();
  endtask

  // MAIN
  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.0;
    void'($value$plusargs("trace=%d", trace_id));
    void'($value$plusargs("trace_port=%d", trace_port));
    state = seed_state(seed, 99);
    sb = new(period_ns);
    power_on();
    case (test_name)
      "workload": run_workload();
      "latency": run_latency();
      "port_backpressure": run_port_backpressure();
      "merge_order": run_merge_order();
      "reservation": run_reservation();
      "completion_error": run_completion_error();
      "timeout": run_timeout();
      "posted_pass": run_posted_pass();
      "window_update": run_window_update();
      "core_reset": run_core_reset();
      "ref_reset": run_ref_reset();
      "config": run_config();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    pass();
  end

endmodule
