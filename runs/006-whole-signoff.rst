..
   =============================================================================
   006-whole-signoff.rst
   First whole sign-off run on the routed chip
   =============================================================================

==========================================
R006 First whole sign-off run on the chip
==========================================

The chip was routed again from the global route of R005 with a corrected
post-route repair (commit bf8d5f4), and sign-off ran on the routed, sealed
and filled GDS in all three modes. The decks (``drc``, ``lvs``) ran in a
second sign-off run of their own (``--only drc,lvs``), since they take the
longest, and had not ended when this record was written.

The first finding was in the router's own timer. Its extraction counts the
metal of each I/O cell's pad pin as 1.5 pF of wire, so every input pad saw a
2.9 ns edge, and the post-route repair chased a false -2.27 ns path on
``spi_cs_n``. Sign-off reads 0.24 pF on these nets. The 40 pad nets are now
left out of the SPEF that the timer reads. The router's timer then read
+0.23 ns setup and +0.10 ns hold after repair, while sign-off still reads
-0.237 ns on the same lane path.

.. table:: Sign-off results of R006

   ===============  ==========================================================
   Check            Result
   ===============  ==========================================================
   lock, design     passed
   bench, coverage  passed (20 of 20, coverage 3 of 3)
   size, goals      passed (block_cycles 24,778, channels 48)
   equiv, rtl       passed
   gatesim          passed
   structure        passed
   placement        passed, with macros, grid, routing and antenna
   power, ir        passed (47.78 mW)
   corners          passed, with parasitics, clocks, constrained, exceptions
   slack            open: setup -0.237 ns on 3 endpoints, hold +0.085 ns
   electrical       open: 2 pins 13 ps over the slew limit
   sdc              open: port budgets start 1.2 to 2.2 ns after the pin edge
   crossings        open: entries written afterwards; the reset entry fails
   mutants          open: 25 of 30 (bench changed during the run)
   drc, lvs         run separately, not ended at the time of writing
   ===============  ==========================================================

The own checks ran on the same build. Utilization, hold buffer area and
shift IR drop read the final DEF. Clock skew and insertion delay read the
database after the clock tree, with propagated clocks and estimated wires.

.. table:: Own checks on R006

   ==================  ==========================================  ======
   Check               Figure                                      Result
   ==================  ==========================================  ======
   utilization         54.3% (54 to 58%)                           PASS
   clock_skew          0.441 ns over 10,745 sinks (0.6)            PASS
   insertion_delay     2.717 ns from u_pad_clk_core (3.5)          PASS
   hold_buffer_area    0.59% of cell area (10%)                    PASS
   shift_ir_drop       1.55% of 1.2 V (2%)                         PASS
   xprop_reset         0 unknown of 5 outputs, 1,096 registers     PASS
   mbist_sim           BIST_STATUS 0x2, no macro fails             PASS
   chain_balance       6.6%                                        PASS
   scan_shift_sim      8 of 8 chains flushed in 1,680 cycles       PASS
   scan_capture_sim    8 patterns, 0 mismatches                    PASS
   ==================  ==========================================  ======

``scan_capture_sim`` first failed, because ``build/volans/placed.v`` was
older than the synthesized netlist that the layout holds (256 flops short,
the lanes' read registers). It passed against a netlist written afresh from
the global placement database.

Still open: the lane 0 setup path (a nand2_1 and an inv_1 each driving about
190 fF, which the router's timer reads 10% lighter than sign-off), the two
slew pins, the port budgets, the reset crossing and the decks. A post-route
repair with a 0.5 ns setup margin, tried on a copy of the build from the
same global route, gave sign-off setup +0.264 ns and hold +0.085 ns in every
mode (``--only slack,electrical``), and is now the flow's setting. Its two
slew pins stay at 2.52 ns.
