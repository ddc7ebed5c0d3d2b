# =============================================================================
# topmetal2_rules.lef
# TopMetal2 spacing beside wide lines, for the detailed router
# =============================================================================
#
# The kit's layout rules, section 5.25 (TopMetal2), rule TM2.bR: two TopMetal2
# lines stand at least 5.00 um apart where one of them is wider than 5.0 um
# and they run side by side for more than 50.0 um.  The kit's technology LEF
# gives TopMetal2 a plain spacing of 2.00 um and no table, so the router let a
# signal wire run 4.99 um from a 13.33 um supply strap over 232 um (run R014).
# This table gives the router the rule: 2.00 um by default, 5.00 um where the
# wider line is over 5.0 um wide and the parallel run over 50.0 um.

VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

LAYER TopMetal2
  TYPE ROUTING ;
  SPACINGTABLE
    PARALLELRUNLENGTH 0.00 50.00
    WIDTH 0.00 2.00 2.00
    WIDTH 5.00 2.00 5.00 ;
END TopMetal2

END LIBRARY
