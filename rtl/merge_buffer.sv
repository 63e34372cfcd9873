// Merge buffer of two banks of 64 beat slots, with the parent and block held in each slot.
module merge_buffer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // WRITE FROM STAGE 5
  input  logic         write_valid,
  input  logic [5:0]   write_parent,
  input  logic [6:0]   write_block,
  input  logic         write_poisoned,
  input  logic [511:0] write_data,

  // READ FOR THE RELEASE ENGINE
  input  logic         read_valid,
  input  logic [6:0]   read_slot,
  output logic         read_issued,
  output logic [511:0] read_data,       // the cycle after read_issued

  // STAGE 4 PROBE
  input  logic [5:0]   probe_parent,
  input  logic [6:0]   probe_block,
  output logic         probe_hit,

  // RELEASE LOOKUP, SHARED WITH THE CLEAR OF A FREED PARENT
  input  logic [5:0]   find_parent,
  input  logic [6:0]   find_block,
  output logic         find_ready,
  output logic         find_hit,
  output logic [6:0]   find_slot,
  output logic         find_poisoned,
  input  logic         clear_start,       // clear the slots of a freed parent
  input  logic [5:0]   clear_parent,
  output logic         cleared,           // one slot of the parent was freed
  output logic         clear_done         // every block of the parent was looked up
);

  localparam int SLOTS = 128;

  function automatic logic [5:0] index_of(logic [63:0] onehot);
    logic [5:0] index;
    index = '0;
    for (int i = 0; i < 64; i++) begin
      if (onehot[i]) begin
        index = index | 6'(i);
      end
    end
    return index;
  endfunction

  // SLOT RECORDS
  logic [SLOTS-1:0]      occupied;
  logic [SLOTS-1:0][5:0] slot_parent;
  logic [SLOTS-1:0][6:0] slot_block;
  logic [SLOTS-1:0]      slot_poisoned;
  logic [1:0][6:0]       free_count;

  // BANK CHOICE
  // A write takes the bank that is not read this cycle. When that bank is full
  // the read yields, and the write takes the read's bank instead.
  logic             read_bank;
  logic             yield;
  logic             write_bank;
  logic [63:0]      lowest_free [2];
  logic [5:0]       write_index [2];
  logic [SLOTS-1:0] write_onehot;

  assign read_bank = read_slot[6];
  assign yield = read_valid & write_valid & (free_count[~read_bank] == '0);
  assign read_issued = read_valid & ~yield;

  always_comb begin
    if (read_valid) begin
      write_bank = yield ? read_bank : ~read_bank;
    end else begin
      write_bank = free_count[1] > free_count[0];
    end
  end

  // Lowest free slot of each bank, as a one-hot word and as an address
  for (genvar b = 0; b < 2; b++) begin : g_free
    logic [63:0] free;

    assign free = ~occupied[64*b +: 64];
    assign lowest_free[b] = free & (~free + 64'd1);
    assign write_index[b] = index_of(lowest_free[b]);
  end

  assign write_onehot = {write_valid & write_bank ? lowest_free[1] : 64'd0,
                         write_valid & ~write_bank ? lowest_free[0] : 64'd0};

  // MACROS
  logic [255:0] rdata_low [2];
  logic [255:0] rdata_high [2];

  for (genvar b = 0; b < 2; b++) begin : g_bank
    logic       bank_write;
    logic       bank_read;
    logic [5:0] bank_addr;

    assign bank_write = write_valid & (write_bank == 1'(b));
    assign bank_read = read_issued & (read_bank == 1'(b));
    assign bank_addr = bank_write ? write_index[b] : read_slot[5:0];

    sram_64x256 u_low (
      .clk   (clk),
      .ce    (bank_write | bank_read),
      .we    (bank_write),
      .addr  (bank_addr),
      .wdata (write_data[255:0]),
      .rdata (rdata_low[b])
    );

    sram_64x256 u_high (
      .clk   (clk),
      .ce    (bank_write | bank_read),
      .we    (bank_write),
      .addr  (bank_addr),
      .wdata (write_data[511:256]),
      .rdata (rdata_high[b])
    );
  end

  logic read_bank_last;

  always_ff @(posedge clk) begin
    if (read_issued) begin
      read_bank_last <= read_bank;
    end
  end

  assign read_data = read_bank_last ? {rdata_high[1], rdata_low[1]} : {rdata_high[0], rdata_low[0]};

  // LOOKUPS
  // The clear of a freed parent borrows the release engine's comparators. It
  // looks up the parent's blocks 1 to 64 in turn, one a cycle, because block 0
  // always bypasses the buffer.
  logic             clearing;
  logic [5:0]       clear_key;
  logic [6:0]       clear_block;
  logic [5:0]       key_parent;
  logic [6:0]       key_block;
  logic [SLOTS-1:0] find_hits;
  logic [SLOTS-1:0] probe_hits;

  assign key_parent = clearing ? clear_key : find_parent;
  assign key_block = clearing ? clear_block : find_block;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clearing <= 1'b0;
      clear_done <= 1'b0;
      clear_block <= 7'd1;
    end else begin
      clear_done <= clearing & (clear_block == 7'd64);
      if (clear_start) begin
        clearing <= 1'b1;
        clear_block <= 7'd1;
      end else if (clearing) begin
        clearing <= clear_block != 7'd64;
        clear_block <= clear_block + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (clear_start) begin
      clear_key <= clear_parent;
    end
  end

  for (genvar s = 0; s < SLOTS; s++) begin : g_match
    assign find_hits[s] = occupied[s] & (slot_parent[s] == key_parent) & (slot_block[s] == key_block);
    assign probe_hits[s] = occupied[s] & (slot_parent[s] == probe_parent) & (slot_block[s] == probe_block);
  end

  // A parent and block name at most one slot, so the found slot is a plain OR of
  // the hits.
  logic [SLOTS-1:0] clear_onehot;

  assign find_slot = {|find_hits[127:64], index_of(find_hits[127:64] | find_hits[63:0])};
  assign find_ready = ~clearing;
  assign find_hit = find_ready & (|find_hits);
  assign find_poisoned = |(find_hits & slot_poisoned);
  assign probe_hit = |probe_hits;
  assign clear_onehot = clearing ? find_hits : '0;
  assign cleared = clearing & (|find_hits);

  // OCCUPANCY
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      occupied <= '0;
    end else begin
      for (int s = 0; s < SLOTS; s++) begin
        if (write_onehot[s]) begin
          occupied[s] <= 1'b1;
        end else if ((read_issued && read_slot == 7'(s)) || clear_onehot[s]) begin
          occupied[s] <= 1'b0;
        end
      end
    end
  end

  // A cleared slot reaches the free counts a cycle late. Counting it late is
  // safe: a count never exceeds the free slots of its bank, and the slot was not
  // reserved for any beat on its way.
  logic [1:0] cleared_bank;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cleared_bank <= '0;
      free_count[0] <= 7'd64;
      free_count[1] <= 7'd64;
    end else begin
      cleared_bank <= {|clear_onehot[127:64], |clear_onehot[63:0]};
      for (int b = 0; b < 2; b++) begin
        free_count[b] <= free_count[b]
                       - 7'(write_valid && write_bank == 1'(b))
                       + 7'(read_issued && read_bank == 1'(b))
                       + 7'(cleared_bank[b]);
      end
    end
  end

  // RECORD FIELDS
  // The record is written into the lowest free slot of both banks, before the
  // bank is chosen; the slot that is not taken stays free and its record unread.
  // Gated in groups of eight slots.
  logic [SLOTS-1:0] record_onehot;

  assign record_onehot = write_valid ? {lowest_free[1], lowest_free[0]} : '0;

  for (genvar g = 0; g < SLOTS / 8; g++) begin : g_group
    logic group_clk;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (|record_onehot[8*g +: 8]),
      .test_enable (scan_en),
      .gated_clk   (group_clk)
    );

    logic [7:0][5:0] group_parent;
    logic [7:0][6:0] group_block;
    logic [7:0]      group_poisoned;

    always_ff @(posedge group_clk) begin
      for (int i = 0; i < 8; i++) begin
        if (record_onehot[8*g + i]) begin
          group_parent[i] <= write_parent;
          group_block[i] <= write_block;
          group_poisoned[i] <= write_poisoned;
        end
      end
    end

    assign slot_parent[8*g +: 8] = group_parent;
    assign slot_block[8*g +: 8] = group_block;
    assign slot_poisoned[8*g +: 8] = group_poisoned;
  end

endmodule
