// Stamp spread of the alignment groups, read from the bench at the end of the run
module align_figure;

  final begin
    int spread;
    int worst;
    int together;
    real window;
    worst = -1;
    together = 0;
    for (int g = 1; g < xru_tb.MAX_GROUPS; g++) begin
      if (xru_tb.group_members[g] == 0) begin
        continue;
      end
      spread = xru_tb.group_stamp_max[g] - xru_tb.group_stamp_min[g];
      window = xru_tb.group_time_max[g] - xru_tb.group_time_min[g];
      $display("ALIGN GROUP %0d: %0d records, stamps %0d to %0d (%0d cycles), SOF beats %0.3f ns apart", g,
               xru_tb.group_members[g], xru_tb.group_stamp_min[g], xru_tb.group_stamp_max[g], spread, window);
      // Same rule as the bench: a group counts only if its SOF beats came within one lane period.
      if (xru_tb.group_members[g] < 2 || window > xru_tb.lane_period[0]) begin
        $display("ALIGN APART group %0d", g);
        continue;
      end
      together++;
      if (spread > worst) begin
        worst = spread;
      end
    end
    $display("ALIGN FIGURE %0d cycles over %0d groups", worst, together);
  end

endmodule
