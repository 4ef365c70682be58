// Page allocator: free bitmap, per-class page pools and the reservation count
//
// A page's class is p[2:1], which fixes the bank group of each of its words, so a lane can pick
// the class whose first word lands in the group it owns in the current cycle. Each class keeps four
// pages ready. A class meets at most two takes a cycle, and the slots emptied in one cycle are
// refilled in the next with the lowest and highest free page of the class, so two pages are ready
// at the start of every cycle while the class has pages left.
module xru_payload_alloc
  import xru_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,
  input  logic [1:0]            slot,

  // Reservations at first entries
  input  logic [LANES-1:0]      reserve_req,
  output logic [LANES-1:0]      reserve_grant,

  // Unused reservations at frame ends
  input  logic [LANES-1:0]      return_valid,
  input  logic [LANES-1:0][4:0] return_count,

  // Page takes; a lane with an empty queue lends its group for another lane's first page
  input  logic [LANES-1:0]      idle,
  input  logic [LANES-1:0]      take_first,
  input  logic [LANES-1:0]      take_cross,
  output logic [LANES-1:0]      take_ok,
  output logic [LANES-1:0][8:0] take_page,

  // Pages back from the record builder
  input  logic [1:0]            free_valid,
  input  logic [1:0][8:0]       free_page,
  input  logic [5:0]            free_count,

  output logic [9:0]            free_pages
);

  localparam int CLASSES = 4;
  localparam int CLASS_PAGES = PAGES / CLASSES;
  localparam int READY = 4;

  logic [PAGES-1:0]                 free_map;
  logic [CLASSES-1:0][READY-1:0]    pool_valid;
  logic [CLASSES-1:0][READY-1:0][8:0] pool_page;

  // Reservations, granted in lane order
  logic [4:1] enough;
  logic [2:0] granted;

  always_comb begin
    for (int k = 1; k <= 4; k++) begin
      enough[k] = free_pages >= 10'(FRAME_PAGES * k);
    end
  end

  always_comb begin
    granted = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      reserve_grant[lane] = reserve_req[lane] && enough[granted + 3'd1];
      granted = granted + 3'(reserve_grant[lane]);
    end
  end

  // Ready pages: a first-page take gets the lowest ready page of its class, a crossing the second
  // lowest, so neither depends on the other's request.
  logic [CLASSES-1:0][READY-1:0] first_hot;
  logic [CLASSES-1:0][READY-1:0] second_hot;
  logic [CLASSES-1:0][8:0]       first_page;
  logic [CLASSES-1:0][8:0]       second_page;

  always_comb begin
    for (int c = 0; c < CLASSES; c++) begin
      logic [READY-1:0] rest;

      first_hot[c] = pool_valid[c] & (~pool_valid[c] + 1'b1);
      rest = pool_valid[c] & ~first_hot[c];
      second_hot[c] = rest & (~rest + 1'b1);
      first_page[c] = '0;
      second_page[c] = '0;
      for (int r = 0; r < READY; r++) begin
        first_page[c] = first_page[c] | ({9{first_hot[c][r]}} & pool_page[c][r]);
        second_page[c] = second_page[c] | ({9{second_hot[c][r]}} & pool_page[c][r]);
      end
    end
  end

  // Lent groups
  // A lane whose own first-page class is empty may take the class of an idle lane, whose group then
  // carries its word 1. Idle lanes write nothing in the cycle, so the group is free. The lenders are
  // matched from registered state alone, before any request is known.
  logic [LANES-1:0]      lend_ok;
  logic [LANES-1:0][1:0] lend_class;

  always_comb begin
    logic [CLASSES-1:0] lent;

    lent = '0;
    lend_ok = '0;
    lend_class = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      logic [1:0] own_class;

      own_class = slot + 2'(lane) - 2'd1;
      for (int other = LANES - 1; other >= 0; other--) begin
        logic [1:0] other_class;

        other_class = slot + 2'(other) - 2'd1;
        if (pool_valid[own_class] == '0 && idle[other] && pool_valid[other_class] != '0 && !lent[other_class]) begin
          lend_ok[lane] = 1'b1;
          lend_class[lane] = other_class;
        end
      end
      if (lend_ok[lane]) begin
        lent[lend_class[lane]] = 1'b1;
      end
    end
  end

  // Takes
  logic [CLASSES-1:0][READY-1:0] pool_used;

  always_comb begin
    pool_used = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      logic [1:0] own_class;
      logic [1:0] first_class;
      logic [1:0] cross_class;

      own_class = slot + 2'(lane) - 2'd1;
      first_class = (pool_valid[own_class] == '0) ? lend_class[lane] : own_class;
      cross_class = slot + 2'(lane);
      if (take_first[lane]) begin
        take_ok[lane] = pool_valid[own_class] != '0 || lend_ok[lane];
        take_page[lane] = first_page[first_class];
        if (take_ok[lane]) begin
          pool_used[first_class] = pool_used[first_class] | first_hot[first_class];
        end
      end else begin
        take_ok[lane] = take_cross[lane] && second_hot[cross_class] != '0;
        take_page[lane] = second_page[cross_class];
        if (take_ok[lane]) begin
          pool_used[cross_class] = pool_used[cross_class] | second_hot[cross_class];
        end
      end
    end
  end

  // Lowest set bit of 128, in two levels of sixteen and eight
  function automatic logic [CLASS_PAGES-1:0] lowest_bit(input logic [CLASS_PAGES-1:0] bits);
    logic [7:0]             any;
    logic [7:0]             first_group;
    logic [CLASS_PAGES-1:0] hot;

    for (int g = 0; g < 8; g++) begin
      any[g] = |bits[16*g +: 16];
    end
    first_group = any & (~any + 1'b1);
    for (int g = 0; g < 8; g++) begin
      logic [15:0] part;

      part = bits[16*g +: 16];
      hot[16*g +: 16] = {16{first_group[g]}} & part & (~part + 1'b1);
    end
    return hot;
  endfunction

  // Lowest and highest free page of each class
  logic [CLASSES-1:0][CLASS_PAGES-1:0] class_map;
  logic [CLASSES-1:0][CLASS_PAGES-1:0] low_hot;
  logic [CLASSES-1:0][CLASS_PAGES-1:0] high_hot;
  logic [CLASSES-1:0][6:0]             low_index;
  logic [CLASSES-1:0][6:0]             high_index;
  logic [CLASSES-1:0]                  class_any;
  logic [CLASSES-1:0]                  class_two;

  always_comb begin
    for (int c = 0; c < CLASSES; c++) begin
      logic [CLASS_PAGES-1:0] reversed;
      logic [CLASS_PAGES-1:0] reversed_hot;

      for (int i = 0; i < CLASS_PAGES; i++) begin
        class_map[c][i] = free_map[{i[6:1], 2'(c), i[0]}];
      end

      low_hot[c] = lowest_bit(class_map[c]);
      for (int i = 0; i < CLASS_PAGES; i++) begin
        reversed[i] = class_map[c][CLASS_PAGES-1-i];
      end
      reversed_hot = lowest_bit(reversed);
      for (int i = 0; i < CLASS_PAGES; i++) begin
        high_hot[c][i] = reversed_hot[CLASS_PAGES-1-i];
      end

      low_index[c] = '0;
      high_index[c] = '0;
      for (int i = 0; i < CLASS_PAGES; i++) begin
        low_index[c] = low_index[c] | ({7{low_hot[c][i]}} & 7'(i));
        high_index[c] = high_index[c] | ({7{high_hot[c][i]}} & 7'(i));
      end

      class_any[c] = |class_map[c];
      class_two[c] = class_any[c] && (low_hot[c] != high_hot[c]);
    end
  end

  // Pool refill, from the slots empty at the start of the cycle
  logic [CLASSES-1:0][READY-1:0]      pool_valid_next;
  logic [CLASSES-1:0][READY-1:0][8:0] pool_page_next;
  logic [PAGES-1:0]                   taken_map;

  always_comb begin
    taken_map = '0;
    for (int c = 0; c < CLASSES; c++) begin
      logic [READY-1:0] empty;
      logic [READY-1:0] low_slot;
      logic [READY-1:0] high_slot;
      logic [8:0]       low_page;
      logic [8:0]       high_page;
      logic             use_low;
      logic             use_high;

      empty = ~pool_valid[c];
      low_slot = empty & (~empty + 1'b1);
      high_slot = (empty & ~low_slot) & (~(empty & ~low_slot) + 1'b1);
      low_page = {low_index[c][6:1], 2'(c), low_index[c][0]};
      high_page = {high_index[c][6:1], 2'(c), high_index[c][0]};
      use_low = class_any[c] && low_slot != '0;
      use_high = class_two[c] && high_slot != '0;

      for (int r = 0; r < READY; r++) begin
        pool_valid_next[c][r] = (pool_valid[c][r] && !pool_used[c][r]) || (use_low && low_slot[r]) ||
                                (use_high && high_slot[r]);
        pool_page_next[c][r] = pool_valid[c][r] ? pool_page[c][r] : (low_slot[r] ? low_page : high_page);
      end

      for (int i = 0; i < CLASS_PAGES; i++) begin
        taken_map[{i[6:1], 2'(c), i[0]}] = (use_low && low_hot[c][i]) || (use_high && high_hot[c][i]);
      end
    end
  end

  // Pages back from the builder
  logic [PAGES-1:0] returned_map;

  always_comb begin
    for (int page = 0; page < PAGES; page++) begin
      returned_map[page] = (free_valid[0] && free_page[0] == 9'(page)) || (free_valid[1] && free_page[1] == 9'(page));
    end
  end

  // Page count
  // The returns are summed from registers while the grants settle; the grant count then picks one
  // of five precomputed results.
  logic [9:0]      free_base;
  logic [4:0][9:0] free_after;
  logic [9:0]      free_next;

  always_comb begin
    free_base = free_pages + 10'(free_count);
    for (int lane = 0; lane < LANES; lane++) begin
      free_base = free_base + (return_valid[lane] ? 10'(return_count[lane]) : 10'd0);
    end
    for (int k = 0; k <= 4; k++) begin
      free_after[k] = free_base - 10'(FRAME_PAGES * k);
    end
    free_next = free_after[granted];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      free_map <= '1;
      pool_valid <= '0;
      free_pages <= 10'(PAGES);
    end else begin
      free_map <= (free_map & ~taken_map) | returned_map;
      pool_valid <= pool_valid_next;
      free_pages <= free_next;
    end
  end

  always_ff @(posedge clk) begin
    pool_page <= pool_page_next;
  end

`ifndef SYNTHESIS
  // A page comes back only while it is out of the bitmap and the pools
  always_ff @(posedge clk) begin
    for (int port = 0; port < 2; port++) begin
      if (!rst && free_valid[port]) begin
        assert (!free_map[free_page[port]])
          else $error("page %0d freed twice", free_page[port]);
        for (int c = 0; c < CLASSES; c++) begin
          for (int s = 0; s < 2; s++) begin
            assert (!(pool_valid[c][s] && pool_page[c][s] == free_page[port]))
              else $error("page %0d freed while in a pool", free_page[port]);
          end
        end
      end
    end
    if (!rst) begin
      assert (!(free_valid == 2'b11 && free_page[0] == free_page[1]))
        else $error("page %0d freed on both ports", free_page[0]);
    end
    if (!rst) begin
      assert (free_pages <= 10'(PAGES))
        else $error("free page count %0d above %0d", free_pages, PAGES);
    end
  end
`endif

endmodule
