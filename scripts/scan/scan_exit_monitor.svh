// =============================================================================
// scan_exit_monitor.svh
// Macro accesses beside each change of A_BIST_EN
// =============================================================================

// Included by the probes that scan_exit_bist_sim.py writes from the netlist,
// after MACROS.  The datasheet asks for A_MEN and A_BIST_MEN low at the clock
// edges on each side of a change of A_BIST_EN, so an access at either edge
// around a change breaks the rule.  A pin that is not 0 counts as high.

int      rule_edges    [MACROS];
int      rule_changes  [MACROS];
int      rule_breaks   [MACROS];
int      rule_accesses [MACROS];
int      rule_in_test  [MACROS];
realtime rule_first    [MACROS];
logic    rule_last_en  [MACROS];
bit      rule_last_on  [MACROS];

initial begin
  for (int macro = 0; macro < MACROS; macro++) rule_first[macro] = -1.0;
end

function automatic void sample_rule(int macro, logic test, logic bist_en, logic men, logic bist_men);
  bit on;
  on = (men !== 1'b0) || (bist_men !== 1'b0);
  if (rule_edges[macro] > 0 && bist_en !== rule_last_en[macro]) begin
    rule_changes[macro]++;
    if (on || rule_last_on[macro]) begin
      if (rule_breaks[macro] == 0) rule_first[macro] = $realtime;
      rule_breaks[macro]++;
    end
  end
  rule_accesses[macro] += on;
  rule_in_test[macro]  += on && (test !== 1'b0);
  rule_last_en[macro] = bist_en;
  rule_last_on[macro] = on;
  rule_edges[macro]++;
endfunction

task automatic report_rule();
  for (int macro = 0; macro < MACROS; macro++) begin
    $display("RULE %0d edges %0d changes %0d breaks %0d first %0.2f accesses %0d in_test %0d", macro,
             rule_edges[macro], rule_changes[macro], rule_breaks[macro], rule_first[macro],
             rule_accesses[macro], rule_in_test[macro]);
  end
endtask
