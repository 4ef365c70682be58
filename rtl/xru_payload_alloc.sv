// Page allocator: spare page bitmap, page offers to the lanes and the reservation count
//
// A page's class is p[2:1], which fixes the bank group of each of its words, so a lane takes the
// class whose first word lands in the group it owns in the current cycle. Each cycle every class
// offers from registers its lowest spare page to a first entry and its highest to a crossing. A
// take is reported a cycle later, so an offered page stays out of the spare map for two cycles and
// then goes back unless taken, which keeps every free page within reach of every lane. A crossing
// in a class without a spare page gets such a page at once, and as a last resort the page on offer
// now, an offer that is voided if the page turns out taken. A page that a writer's frame took but its
// record does not use waits in a register and goes back to the spare map and the count, one a cycle.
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
  input  logic [LANES-1:0]      unused_valid,
  input  logic [LANES-1:0][8:0] unused_page,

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

  // Free pages that are on offer neither in this cycle nor in the last
  logic [PAGES-1:0] spare_map;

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

  // Offers by class, in force this cycle and last cycle, and whether this cycle's crossing page is
  // last cycle's crossing or first page again
  logic [CLASSES-1:0]      first_valid_now;
  logic [CLASSES-1:0]      cross_valid_now;
  logic [CLASSES-1:0]      first_valid_last;
  logic [CLASSES-1:0]      cross_valid_last;
  logic [CLASSES-1:0][6:0] first_index_now;
  logic [CLASSES-1:0][6:0] cross_index_now;
  logic [CLASSES-1:0][6:0] first_index_last;
  logic [CLASSES-1:0][6:0] cross_index_last;
  logic [CLASSES-1:0]      cross_repeat;
  logic [CLASSES-1:0]      cross_was_first;
  logic [CLASSES-1:0]      cross_void_last;

  // Takes of last cycle
  logic [LANES-1:0][1:0]   offer_class;
  logic [LANES-1:0][1:0]   took_class;
  logic [CLASSES-1:0]      first_taken;
  logic [CLASSES-1:0]      cross_taken;

  always_comb begin
    first_taken = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (took_first[lane]) begin
        first_taken[took_class[lane]] = 1'b1;
      end
    end
    for (int c = 0; c < CLASSES; c++) begin
      cross_taken[c] = took_cross[2'(c) - slot + 2'd1];
    end
  end

  // A crossing page offered again after a take of last cycle is void in this cycle
  logic [CLASSES-1:0] cross_void;

  assign cross_void = (cross_repeat & cross_taken) | (cross_was_first & first_taken);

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

  // The lowest spare page goes to a first entry and the highest to a crossing. A crossing without a
  // spare page gets one of last cycle's pages that was not taken, and failing that one on offer now.
  // A page of last cycle that is not taken nor offered again goes back to the spare map.
  logic [CLASSES-1:0][CLASS_PAGES-1:0] class_spare;
  logic [CLASSES-1:0][CLASS_PAGES-1:0] low_hot;
  logic [CLASSES-1:0][CLASS_PAGES-1:0] high_hot;
  logic [CLASSES-1:0][6:0]             low_index;
  logic [CLASSES-1:0][6:0]             high_index;
  logic [CLASSES-1:0]                  spare_any;
  logic [CLASSES-1:0]                  spare_two;
  logic [CLASSES-1:0]                  cross_last_kept;
  logic [CLASSES-1:0]                  first_last_kept;
  logic [CLASSES-1:0]                  cross_now_kept;
  logic [CLASSES-1:0]                  old_kept;
  logic [CLASSES-1:0]                  first_avail;
  logic [CLASSES-1:0]                  cross_avail;
  logic [CLASSES-1:0]                  cross_from_spare;
  logic [CLASSES-1:0][6:0]             cross_index;
  logic [CLASSES-1:0]                  cross_repeat_next;
  logic [CLASSES-1:0]                  cross_was_first_next;
  logic [PAGES-1:0]                    offered_map;
  logic [PAGES-1:0]                    back_map;

  always_comb begin
    for (int c = 0; c < CLASSES; c++) begin
      logic [CLASS_PAGES-1:0] reversed;
      logic [CLASS_PAGES-1:0] reversed_hot;
      logic                   cross_last_back;
      logic                   first_last_back;

      for (int i = 0; i < CLASS_PAGES; i++) begin
        class_spare[c][i] = spare_map[{i[6:1], 2'(c), i[0]}];
      end

      low_hot[c] = lowest_bit(class_spare[c]);
      for (int i = 0; i < CLASS_PAGES; i++) begin
        reversed[i] = class_spare[c][CLASS_PAGES-1-i];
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

      spare_any[c] = |class_spare[c];
      spare_two[c] = spare_any[c] && (low_hot[c] != high_hot[c]);

      // Last cycle's pages that were not taken and are not on offer now
      cross_last_kept[c] = cross_valid_last[c] && !cross_void_last[c] && !cross_taken[c] && !cross_repeat[c];
      first_last_kept[c] = first_valid_last[c] && !first_taken[c] && !cross_was_first[c];
      cross_now_kept[c] = cross_valid_now[c] && !cross_void[c];
      old_kept[c] = cross_last_kept[c] || first_last_kept[c];

      // With one spare page and an old page for the crossing, the spare page goes to the first entry
      first_avail[c] = spare_two[c] || (spare_any[c] && old_kept[c]);
      cross_from_spare[c] = spare_two[c] || (spare_any[c] && !old_kept[c]);
      cross_avail[c] = spare_any[c] || old_kept[c] || cross_now_kept[c] || first_valid_now[c];
      cross_repeat_next[c] = !spare_any[c] && !old_kept[c] && cross_now_kept[c];
      cross_was_first_next[c] = !spare_any[c] && !old_kept[c] && !cross_now_kept[c];
      if (cross_from_spare[c]) begin
        cross_index[c] = high_index[c];
      end else if (cross_last_kept[c]) begin
        cross_index[c] = cross_index_last[c];
      end else if (first_last_kept[c]) begin
        cross_index[c] = first_index_last[c];
      end else if (cross_now_kept[c]) begin
        cross_index[c] = cross_index_now[c];
      end else begin
        cross_index[c] = first_index_now[c];
      end

      cross_last_back = cross_last_kept[c] && cross_from_spare[c];
      first_last_back = first_last_kept[c] && (cross_from_spare[c] || cross_last_kept[c]);
      for (int i = 0; i < CLASS_PAGES; i++) begin
        offered_map[{i[6:1], 2'(c), i[0]}] = (first_avail[c] && low_hot[c][i]) || (cross_from_spare[c] && high_hot[c][i]);
        back_map[{i[6:1], 2'(c), i[0]}] = (cross_last_back && cross_index_last[c] == 7'(i)) ||
                                          (first_last_back && first_index_last[c] == 7'(i));
      end
    end
  end

  // Offers of the next cycle
  // A busy lane whose own first-page class has no page may take the first page of a lane that will
  // be idle, whose group then carries its word 1. An idle lane writes nothing in the cycle, so the group
  // and the page are free. The lenders are matched in lane order.
  logic [LANES-1:0]      first_ok_next;
  logic [LANES-1:0][8:0] first_page_next;
  logic [LANES-1:0][1:0] offer_class_next;
  logic [LANES-1:0]      cross_ok_next;
  logic [LANES-1:0][8:0] cross_page_next;
  logic [LANES-1:0]      first_offered;
  logic [LANES-1:0]      cross_offered;

  always_comb begin
    logic [CLASSES-1:0] lent;

    lent = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      logic [1:0] own_class;
      logic [1:0] cross_class;

      own_class = slot + 2'(lane);
      cross_class = slot + 2'(lane) + 2'd1;
      first_ok_next[lane] = first_avail[own_class];
      offer_class_next[lane] = own_class;
      for (int other = LANES - 1; other >= 0; other--) begin
        logic [1:0] other_class;

        other_class = slot + 2'(other);
        if (!first_avail[own_class] && !idle_next[lane] && idle_next[other] &&
            first_avail[other_class] && !lent[other_class]) begin
          first_ok_next[lane] = 1'b1;
          offer_class_next[lane] = other_class;
        end
      end
      if (offer_class_next[lane] != own_class) begin
        lent[offer_class_next[lane]] = 1'b1;
      end
      first_page_next[lane] = {low_index[offer_class_next[lane]][6:1], offer_class_next[lane],
                               low_index[offer_class_next[lane]][0]};
      cross_ok_next[lane] = cross_avail[cross_class];
      cross_page_next[lane] = {cross_index[cross_class][6:1], cross_class, cross_index[cross_class][0]};
    end
  end

  // A crossing page offered again is void if the lane that had it last cycle took it. Those lanes
  // are known a cycle ahead, so only their take registers reach the offer.
  logic [LANES-1:0]            repeat_next;
  logic [LANES-1:0][LANES-1:0] holder_next;
  logic [LANES-1:0]            repeat_offered;
  logic [LANES-1:0][LANES-1:0] holder_offered;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      logic [1:0] cross_class;

      cross_class = slot + 2'(lane) + 2'd1;
      repeat_next[lane] = cross_repeat_next[cross_class];
      for (int other = 0; other < LANES; other++) begin
        holder_next[lane][other] = cross_was_first_next[cross_class] && offer_class[other] == cross_class;
      end
    end
  end

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      first_ok[lane] = first_offered[lane];
      cross_ok[lane] = cross_offered[lane] && !(repeat_offered[lane] && took_cross[2'(lane) + 2'd1]) &&
                       !(|(holder_offered[lane] & took_first));
    end
  end

  // Unused pages from the writers, lowest lane first. A writer gives back at most one page a frame,
  // so a page waits at most three cycles.
  logic [LANES-1:0]      unused_wait;
  logic [LANES-1:0][8:0] unused_held;
  logic [LANES-1:0]      unused_pick;
  logic                  unused_go;
  logic [8:0]            unused_go_page;

  always_comb begin
    unused_pick = unused_wait & (~unused_wait + 1'b1);
    unused_go = |unused_wait;
    unused_go_page = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      unused_go_page = unused_go_page | ({9{unused_pick[lane]}} & unused_held[lane]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      unused_wait <= '0;
    end else begin
      unused_wait <= (unused_wait & ~unused_pick) | unused_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (unused_valid[lane]) begin
        unused_held[lane] <= unused_page[lane];
      end
    end
  end

  // Pages back from the builder and the writers
  logic [PAGES-1:0] returned_map;

  always_comb begin
    for (int page = 0; page < PAGES; page++) begin
      returned_map[page] = (free_valid[0] && free_page[0] == 9'(page)) || (free_valid[1] && free_page[1] == 9'(page)) ||
                           (unused_go && unused_go_page == 9'(page));
    end
  end

  // Page count
  // The returns are summed from registers while the grants settle. The grant count then picks one of
  // five results, and the thresholds of the next cycle's grants are compared on the chosen count.
  logic [9:0]      free_base;
  logic [4:0][9:0] free_after;
  logic [9:0]      free_next;

  always_comb begin
    free_base = free_pages + 10'(free_count) + 10'(unused_go);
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
      spare_map <= '1;
      free_pages <= 10'(PAGES);
      enough <= '1;
      first_offered <= '0;
      cross_offered <= '0;
      first_valid_now <= '0;
      cross_valid_now <= '0;
      first_valid_last <= '0;
      cross_valid_last <= '0;
      cross_repeat <= '0;
      cross_was_first <= '0;
      cross_void_last <= '0;
    end else begin
      spare_map <= (spare_map & ~offered_map) | back_map | returned_map;
      free_pages <= free_next;
      for (int k = 1; k <= 4; k++) begin
        enough[k] <= free_next >= 10'(FRAME_PAGES * k);
      end
      first_offered <= first_ok_next;
      cross_offered <= cross_ok_next;
      first_valid_now <= first_avail;
      cross_valid_now <= cross_avail;
      first_valid_last <= first_valid_now;
      cross_valid_last <= cross_valid_now;
      cross_repeat <= cross_repeat_next;
      cross_was_first <= cross_was_first_next;
      cross_void_last <= cross_void;
    end
  end

  // An index register matters only while its valid bit is set
  always_ff @(posedge clk) begin
    first_index_now <= low_index;
    cross_index_now <= cross_index;
    first_index_last <= first_index_now;
    cross_index_last <= cross_index_now;
    first_page <= first_page_next;
    cross_page <= cross_page_next;
    repeat_offered <= repeat_next;
    holder_offered <= holder_next;
    offer_class <= offer_class_next;
    took_class <= offer_class;
  end

`ifndef SYNTHESIS
  // A page comes back only while it is out of the spare map, and a page on offer is never spare
  always_ff @(posedge clk) begin
    for (int port = 0; port < 2; port++) begin
      if (!rst && free_valid[port]) begin
        assert (!spare_map[free_page[port]])
          else $error("page %0d freed twice", free_page[port]);
      end
    end
    for (int lane = 0; lane < LANES; lane++) begin
      if (!rst && unused_valid[lane]) begin
        assert (!(unused_wait[lane] && !unused_pick[lane]))
          else $error("lane %0d unused page %0d overwritten", lane, unused_held[lane]);
      end
    end
    if (!rst && unused_go) begin
      assert (!spare_map[unused_go_page])
        else $error("page %0d given back twice", unused_go_page);
      assert (!((free_valid[0] && free_page[0] == unused_go_page) || (free_valid[1] && free_page[1] == unused_go_page)))
        else $error("page %0d given back by a writer and the builder", unused_go_page);
    end
    if (!rst) begin
      assert (!(free_valid == 2'b11 && free_page[0] == free_page[1]))
        else $error("page %0d freed on both ports", free_page[0]);
      assert (free_pages <= 10'(PAGES))
        else $error("free page count %0d above %0d", free_pages, PAGES);
      for (int lane = 0; lane < LANES; lane++) begin
        assert (cross_ok[lane] == (cross_offered[lane] && !cross_void[slot + 2'(lane)]))
          else $error("lane %0d crossing offer voided against its class", lane);
      end
      for (int c = 0; c < CLASSES; c++) begin
        assert (!(first_taken[c] && spare_map[{first_index_last[c][6:1], 2'(c), first_index_last[c][0]}]))
          else $error("class %0d page %0d taken while spare", c, first_index_last[c]);
        assert (!(cross_taken[c] && spare_map[{cross_index_last[c][6:1], 2'(c), cross_index_last[c][0]}]))
          else $error("class %0d page %0d taken while spare", c, cross_index_last[c]);
        assert (!(first_taken[c] && cross_taken[c] && first_index_last[c] == cross_index_last[c]))
          else $error("class %0d page %0d taken twice", c, first_index_last[c]);
      end
    end
  end
`endif

endmodule
