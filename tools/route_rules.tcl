# =============================================================================
# route_rules.tcl
# Rules of the kit that its technology LEF lacks, given to laypnr's detailed
# router before it runs (hook PRE_DETAIL_ROUTE_TCL)
# =============================================================================

# read_rule_lef adds a LEF file of further rules to those the checker and the
# router hold; the layers it names exist already, so odb's own reader notes
# the layer as a duplicate (ODB-0180) and the rule still takes effect
set rule_lef [file normalize [file join [file dirname [info script]] .. flow topmetal2_rules.lef]]
if {![file readable $rule_lef]} {
    error "no rule file $rule_lef"
}
read_rule_lef $rule_lef
puts "route rules: read $rule_lef"
