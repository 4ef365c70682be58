// Page allocator: free bitmap, per-class page pools, page offers to the lanes and the reservation count
//
// A page's class is p[2:1], which fixes the bank group of each of its words, so a lane takes the
// class whose first word lands in the group it owns in the current cycle. Each class keeps four
// pages in two pairs, and the pairs take turns by cycle: the pair of the next cycle is offered to the
// lanes from registers, one page for a first entry and one for a page crossing. A lane reports its
// take a cycle later, which is in time, because that pair is offered again only in the cycle after.
// Emptied slots are refilled with the lowest and highest free page of the class.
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

  // Page offers for this cycle, and the takes of the cycle before
  input  logic [LANES-1:0]      idle_next,
  output logic [LANES-1:0]      first_ok,
  output logic [LANES-1:0][8:0] first_page,
  output logic [LANES-1:0]      cross_ok,
  output logic [LANES-1:0][8:0] cross_page,
  input  logic [LANES-1:0]      took_first,
  input  logic [LANES-1:0]      took_cross,

  // Pages back from the record builder
  input  logic [1:0]            free_valid,
  input  logic [1:0][8:0]       free_page,
  input  logic [5:0]            free_count,

  output logic [9:0]            free_pages
);

  localparam int CLASSES = 4;
  localparam int CLASS_PAGES = PAGES / CLASSES;
  localparam int READY = 4;

  logic [PAGES-1:0]                   free_map;
  logic [CLASSES-1:0][READY-1:0]      pool_valid;
  logic [CLASSES-1:0][READY-1:0][8:0] pool_page;

  // Reservations, granted in lane order against thresholds prepared a cycle ahead
  logic [4:1] enough;
  logic [2:0] granted;

  always_comb begin
    granted = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      reserve_grant[lane] = reserve_req[lane] && enough[granted + 3'd1];
      granted = granted + 3'(reserve_grant[lane]);
    end
  end

  // Takes of the last cycle, from the pair offered then
  logic [LANES-1:0][1:0]         offer_class;
  logic [LANES-1:0][1:0]         took_class;
  logic [CLASSES-1:0][READY-1:0] cleared;

  always_comb begin
    cleared = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      logic [1:0] cross_class;

      cross_class = slot + 2'(lane) - 2'd1;
      if (took_first[lane]) begin
        cleared[took_class[lane]][{!slot[0], 1'b0}] = 1'b1;
      end
      if (took_cross[lane]) begin
        cleared[cross_class][{!slot[0], 1'b1}] = 1'b1;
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

  // Pool refill, into the slots that are empty once the takes are cleared
  logic [CLASSES-1:0][READY-1:0]      pool_valid_next;
  logic [CLASSES-1:0][READY-1:0][8:0] pool_page_next;
  logic [PAGES-1:0]                   taken_map;

  always_comb begin
    taken_map = '0;
    for (int c = 0; c < CLASSES; c++) begin
      logic [READY-1:0] kept;
      logic [READY-1:0] empty;
      logic [READY-1:0] low_slot;
      logic [READY-1:0] high_slot;
      logic [8:0]       low_page;
      logic [8:0]       high_page;
      logic             use_low;
      logic             use_high;

      kept = pool_valid[c] & ~cleared[c];
      empty = ~kept;
      low_slot = empty & (~empty + 1'b1);
      high_slot = (empty & ~low_slot) & (~(empty & ~low_slot) + 1'b1);
      low_page = {low_index[c][6:1], 2'(c), low_index[c][0]};
      high_page = {high_index[c][6:1], 2'(c), high_index[c][0]};
      use_low = class_any[c] && low_slot != '0;
      use_high = class_two[c] && high_slot != '0;

      for (int r = 0; r < READY; r++) begin
        pool_valid_next[c][r] = kept[r] || (use_low && low_slot[r]) || (use_high && high_slot[r]);
        pool_page_next[c][r] = kept[r] ? pool_page[c][r] : (low_slot[r] ? low_page : high_page);
      end

      for (int i = 0; i < CLASS_PAGES; i++) begin
        taken_map[{i[6:1], 2'(c), i[0]}] = (use_low && low_hot[c][i]) || (use_high && high_hot[c][i]);
      end
    end
  end

  // Offers of the next cycle
  // A busy lane whose own first-page class has no page may take the first page of a lane that will
  // be idle, whose group then carries its word 1. An idle lane writes nothing in the cycle, so the group
  // and the page are free. The lenders are matched in lane order.
  logic [1:0]            next_pair;
  logic [LANES-1:0]      first_ok_next;
  logic [LANES-1:0][8:0] first_page_next;
  logic [LANES-1:0][1:0] offer_class_next;
  logic [LANES-1:0]      cross_ok_next;
  logic [LANES-1:0][8:0] cross_page_next;

  assign next_pair = {!slot[0], 1'b0};

  always_comb begin
    logic [CLASSES-1:0] lent;

    lent = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      logic [1:0] own_class;
      logic [1:0] cross_class;

      own_class = slot + 2'(lane);
      cross_class = slot + 2'(lane) + 2'd1;
      first_ok_next[lane] = pool_valid_next[own_class][next_pair];
      offer_class_next[lane] = own_class;
      for (int other = LANES - 1; other >= 0; other--) begin
        logic [1:0] other_class;

        other_class = slot + 2'(other);
        if (!pool_valid_next[own_class][next_pair] && !idle_next[lane] && idle_next[other] &&
            pool_valid_next[other_class][next_pair] && !lent[other_class]) begin
          first_ok_next[lane] = 1'b1;
          offer_class_next[lane] = other_class;
        end
      end
      if (offer_class_next[lane] != own_class) begin
        lent[offer_class_next[lane]] = 1'b1;
      end
      first_page_next[lane] = pool_page_next[offer_class_next[lane]][next_pair];
      cross_ok_next[lane] = pool_valid_next[cross_class][next_pair + 2'd1];
      cross_page_next[lane] = pool_page_next[cross_class][next_pair + 2'd1];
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
  // The returns are summed from registers while the grants settle. The grant count then picks one of
  // five results, and the thresholds of the next cycle's grants are compared on the chosen count.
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
      enough <= '1;
      first_ok <= '0;
      cross_ok <= '0;
    end else begin
      free_map <= (free_map & ~taken_map) | returned_map;
      pool_valid <= pool_valid_next;
      free_pages <= free_next;
      for (int k = 1; k <= 4; k++) begin
        enough[k] <= free_next >= 10'(FRAME_PAGES * k);
      end
      first_ok <= first_ok_next;
      cross_ok <= cross_ok_next;
    end
  end

  always_ff @(posedge clk) begin
    pool_page <= pool_page_next;
    first_page <= first_page_next;
    cross_page <= cross_page_next;
    offer_class <= offer_class_next;
    took_class <= offer_class;
  end

`ifndef SYNTHESIS
  // A page comes back only while it is out of the bitmap and the pools
  always_ff @(posedge clk) begin
    for (int port = 0; port < 2; port++) begin
      if (!rst && free_valid[port]) begin
        assert (!free_map[free_page[port]])
          else $error("page %0d freed twice", free_page[port]);
        for (int c = 0; c < CLASSES; c++) begin
          for (int s = 0; s < READY; s++) begin
            assert (!(pool_valid[c][s] && pool_page[c][s] == free_page[port]))
              else $error("page %0d freed while in a pool", free_page[port]);
          end
        end
      end
    end
    if (!rst) begin
      assert (!(free_valid == 2'b11 && free_page[0] == free_page[1]))
        else $error("page %0d freed on both ports", free_page[0]);
      assert (free_pages <= 10'(PAGES))
        else $error("free page count %0d above %0d", free_pages, PAGES);
      for (int lane = 0; lane < LANES; lane++) begin
        assert (!(took_first[lane] && !pool_valid[took_class[lane]][{!slot[0], 1'b0}]))
          else $error("lane %0d took a first page from an empty pool slot", lane);
      end
    end
  end
`endif

endmodule
