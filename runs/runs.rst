Runs
====

One row a run that decided something. Slack is at the slow corner in the
functional mode unless the row says otherwise; placement slack uses estimated
wires and ideal clocks. Area is standard-cell area (placement) or the die.
The records below the table give the cause and the fix for each step.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - area
     - commit
   * - place-1
     - pds_slice
     - placement, four chains
     - -27.6
     - -6,927
     - not run
     - not run
     - not run
     - core 113.0 x 67.5 um
     - before 7fea2ed
   * - place-2
     - pds_seq
     - placement, NUM_BURST 4
     - -61.8
     - -40,330
     - not run
     - not run
     - not run
     - 23,693 cells at synthesis
     - before 7fea2ed
   * - place-3
     - pds_slice
     - placement, eight-entry queues
     - -26.2
     - -39,646
     - not run
     - not run
     - not run
     - core 113.0 x 89.6 um
     - 7fea2ed
   * - place-4
     - pds_slice
     - placement, flow SDC with scan_en free and false
     - +25.4
     - 0
     - -6.0
     - 0
     - not run
     - 5,058 um2, core 113.0 x 84.5 um
     - 821ddd8
   * - place-5
     - pds_seq
     - placement, NUM_BURST 3, south strip
     - +3.5
     - 0
     - +0.1
     - 0
     - not run
     - 4,387 um2, core 94.0 x 89.9 um
     - 821ddd8
   * - place-6
     - pds_top
     - placement, sequencer on the old floorplan
     - not read
     - not read
     - not read
     - 16,978
     - not run
     - die 499.7 x 199.8 um
     - before 821ddd8
   * - place-7
     - pds_top
     - placement, sequencer on a 4.32 um strip
     - +29.4
     - 0
     - -91.4
     - 0
     - not run
     - die 499.7 x 199.8 um
     - 821ddd8

   * - cts-1
     - pds_slice
     - tree, global route
     - +21.5
     - 0
     - +6.9 fast
     - 0
     - routing
     - 22,671 cells, 3,688 um2
     - routing hooks, see the run record "Clock trees and global routing"
   * - cts-2
     - pds_seq
     - tree, global route
     - +9.1
     - 0
     - +12.0 fast
     - 0
     - routing
     - 28,450 cells, 3,871 um2
     - routing hooks, see the run record "Clock trees and global routing"
   * - cts-3
     - pds_top
     - tree, global route
     - -12.4
     - -12.4
     - +9.7 fast
     - 0
     - not run
     - 10,408 cells
     - routing hooks, see the run record "Clock trees and global routing"
   * - route-1
     - pds_top
     - detailed route, fill, GDS (partitions as abstracts)
     - +41.7
     - 0
     - +0.3 slow
     - 0
     - 0 (router)
     - die 499.7 x 199.8 um
     - routing hooks, see the run record "Clock trees and global routing"
   * - route-2
     - pds_slice
     - detailed route, fill, GDS, views (4 h 07 min of routing)
     - +35.1 extracted
     - 0
     - +7.1 fast
     - 0
     - 0 (router)
     - 22,671 cells, 3,688 um2
     - 0019cdf, see the run record "Partition routing and first sign-off runs"
   * - route-3
     - pds_seq
     - detailed route, fill, GDS, views (3 h 47 min of routing)
     - +12.3 extracted
     - 0
     - +2.7 fast
     - 0
     - 0 (router)
     - 28,465 cells, 3,872 um2
     - 0019cdf, see the run record "Partition routing and first sign-off runs"
   * - signoff-1
     - pds_slice
     - full sign-off run, both modes
     - +28.2
     - 0
     - +7.1
     - 0
     - pass
     - die 9,982.8 um2
     - febc4ea; failed ir, electrical (and record before --record)
   * - signoff-2
     - pds_seq
     - full sign-off run, both modes
     - +12.3
     - 0
     - +6.0
     - 0
     - pass
     - die 8,854.7 um2
     - febc4ea; failed electrical (and rtl, structure before the RTL change and [[allow]])
   * - eco-1
     - pds_slice
     - repair after routing: 4 port and 23 slew buffers
     - not reached
     - 
     - 
     - 
     - 483 after 3 passes
     - 
     - stopped to free memory, see the run record "Partition routing and first sign-off runs"
   * - eco-2
     - pds_seq
     - repair after routing: 19 port buffers
     - not reached
     - 
     - 
     - 
     - DRT-1231 in pass 3
     - 
     - see the run record "Partition routing and first sign-off runs"
   * - route-4
     - pds_top
     - tree, global and detailed route, GDS on the routed partitions' views
     - +66.7 extracted
     - 0
     - +7.0 fast
     - 0
     - 0 (router)
     - 9,103 cells; die 499.7 x 199.8 um
     - 6e6872d, see the run record "The top on the routed partitions"
   * - eco-3
     - pds_top
     - repair after routing: 15 drivers resized
     - not reached
     - 
     - 
     - 
     - 674 after 1 pass
     - 
     - stopped for time, see the run record "The top on the routed partitions"
   * - signoff-3
     - pds_top
     - full sign-off run, both modes
     - +66.7
     - 0
     - +7.0
     - 0
     - pass (200 of 1,000 windows)
     - die 99,832.5 um2
     - 9d7dd8e; FAIL on ir (listed during the run), open electrical, clocks, levels
   * - signoff-4
     - pds_top
     - full sign-off run, both modes, with every miss listed
     - +66.7
     - 0
     - +7.0
     - 0
     - pass (200 of 1,000 windows)
     - die 99,832.5 um2
     - 08fbb73; SIGNOFF OPEN: ir, clocks, electrical, levels
   * - tree-6
     - pds_slice
     - tree with chains ordered by clock net, scan_out buffers
     - +23.7
     - 0
     - +12.0 fast
     - not run
     - not run
     - 17,143 cells (2,865 hold buffers)
     - 3926736, see the run record "Hold repair at the clock tree"
   * - grt-6
     - pds_slice
     - global route, slew margin 20%
     - +18.0
     - 0
     - +11.8 fast
     - 0
     - not run
     - 17,613 cells
     - 3926736
   * - route-5
     - pds_slice
     - detailed route, 6 threads, 1 h 58 min
     - +25.6 extracted
     - 0
     - +7.3 fast
     - 0
     - 0 (router)
     - 17,613 cells
     - 3926736, see the run record "Partitions laid out again"
   * - eco-4
     - pds_slice
     - repair after routing, real misses only
     - +25.6
     - 0
     - +7.7
     - 0
     - not run
     - no change
     - e61d036
   * - signoff-5
     - pds_slice
     - full sign-off run, both modes
     - +25.6
     - 0
     - +7.3
     - 0
     - pass
     - die 9,982.8 um2
     - e61d036; SIGNOFF OPEN: clocks (8 clock pins at up to 108.4 ps at TT)
   * - tree-7
     - pds_seq
     - tree with chains ordered by clock net, scan_out buffers
     - +10.2
     - 0
     - +12.0 fast
     - not run
     - not run
     - 25,870 cells (2,347 hold buffers)
     - 3926736
   * - grt-7
     - pds_seq
     - global route, slew margin 20%
     - +8.6
     - 0
     - +12.0 fast
     - 0
     - not run
     - 26,006 cells
     - 3926736
   * - route-6
     - pds_seq
     - detailed route, 6 threads, 2 h 06 min
     - +26.7 extracted
     - 0
     - +6.9 fast
     - 0
     - 0 (router)
     - 26,006 cells
     - 3926736; one clock gate left without a clock by the tree builder
   * - eco-5
     - pds_seq
     - repair after routing: the open clock pin put on a leaf, 47 hold buffers
     - not read
     - 
     - 
     - 
     - 563 after the first pass
     - 
     - see the run record "Partitions laid out again"
   * - eco-6
     - pds_seq
     - repair after routing: the open clock gate put on its nearest sibling gate's net, one net routed again
     - not read
     - 
     - 
     - 
     - 530 after the first pass; stopped
     - 
     - see the run record "Partitions laid out again"
   * - signoff-6
     - pds_seq
     - full sign-off run of route-6
     - +26.7
     - 0
     - +6.9 fast
     - 0
     - pass
     - 26,006 cells
     - 3926736; SIGNOFF FAIL: 32 registers behind the open clock-gate pin (structure, equiv, crossings, constrained, gatesim, rtl)
   * - route-7
     - pds_top
     - new grid, scan loops from the west edge, leaf diameter 30 um, slew margin 40%; detailed route 12 threads, 50.6 min
     - +26.9 at global route
     - 0
     - +15.1 fast at global route
     - 0
     - 0 (router)
     - 
     - 9e051f6; repair after routing left out by hand (its own timing read hold -2.2 ps where sign-off passed)
   * - signoff-7
     - pds_top
     - sign-off run of route-7 without drc, bench, coverage and mutants
     - pass
     - 0
     - pass
     - 0
     - drc not run
     - 
     - 9e051f6; ir 1.31% VDD, 1.41% VSS, sensor pins 0.61% and 0.45%; clocks failed (164.1 ps at TT on u_reset.slice_stage2[0]); the session stopped during lvs
   * - grid-0 to grid-8
     - pds_top
     - power grid candidates on the placed top's floorplan
     - 
     - 
     - 
     - 
     - 
     - 
     - 118d042, see the run record "The top's power grid"
   * - route-8
     - pds_slice
     - closing run: leaf step at the tree, leaf diameter 30 um; detailed route 6 threads, 1 h 10 min
     - +17.7 at global route
     - 0
     - +10.4 fast at global route
     - 0
     - 0 (router)
     - 18,064 cells at global route
     - fae5ae3
   * - eco-7
     - pds_slice
     - repair after routing: 137 hold buffers, 274 nets routed again with the tree's rule off untouched nets
     - +25.5 extracted
     - 0
     - +5.3 fast
     - 
     - 72 after the first pass, 0 after 14.5 min
     - 18,201 cells
     - 1eaaf56
   * - signoff-8
     - pds_slice
     - full sign-off run of route-8 and eco-7
     - +25.5
     - 0
     - +5.3 fast
     - 0
     - 0
     - 18,201 cells, 58.6%
     - 79f8ff7; SIGNOFF PASS; ir 0.258%, clock-pin slew at most 28.7 ps at TT, port skew 39.0 ps
   * - route-9
     - pds_seq
     - closing run: open clock-gate pin reconnected at the tree; detailed route 6 threads, 1 h 31 min
     - +6.9 at global route
     - 0
     - +12.0 fast at global route
     - 0
     - 0 (router)
     - 25,882 cells at global route
     - de73e13
   * - eco-8
     - pds_seq
     - repair after routing: nothing to repair
     - +16.9 extracted
     - 0
     - +4.5 fast
     - 
     - no routing
     - 25,897 cells
     - 1eaaf56
   * - signoff-9
     - pds_seq
     - full sign-off run of route-9
     - +16.9
     - 0
     - +4.5 fast
     - 0
     - 0
     - 25,897 cells, 56.4%
     - 79f8ff7; SIGNOFF PASS; ir 0.237%, clock-pin slew at most 34.5 ps at TT, port skew 22.9 ps
   * - route-10
     - pds_top
     - closing run on route-8 and route-9: leaf step after the port registers; detailed route 12 threads, 20.9 min
     - +22.5 at global route
     - 0
     - +15.1 fast at global route
     - 0
     - 0 (router)
     - 6,758 cells at global route
     - 14ef7b4
   * - eco-9
     - pds_top
     - repair after routing: 4 hold buffers, 8 nets routed again; its first version looped 15 buffered outputs on their ports and was run again
     - +35.7
     - 0
     - +6.1 fast
     - 
     - 2 after the first pass, 0 after 11.5 min
     - 6,762 cells
     - 5a0589b
   * - signoff-10
     - pds_top
     - full sign-off run of route-10
     - +35.4
     - 0
     - +5.8 fast
     - 0
     - 331 (M4.W.3, on nested SRAM pins)
     - 6,762 cells
     - 1611950; SIGNOFF FAIL on drc alone, since listed as a tool row; ir 1.31% and 1.42%, sensor pins 0.62% and 0.45%, clock-pin slew 35.5 ps, port skew 52.0 ps
   * - signoff-11
     - pds_top
     - full sign-off run of route-10 with M4.W.3 listed as a tool row
     - +35.4
     - 0
     - +5.8 fast
     - 0
     - 331 (M4.W.3, listed)
     - 6,762 cells
     - be290f9; SIGNOFF OPEN: 28 passed, drc open on the tool row alone; make drc-nested-pins passes on its markers
   * - route-11
     - pds_slice
     - release run, make -j 3 signoff from an empty build folder; detailed route 6 threads, 1 h 06 min
     - +17.7 at global route
     - 0
     - +10.4 fast at global route
     - 0
     - 0 (router)
     - 18,064 cells at global route
     - 593ee2f
   * - eco-10
     - pds_slice
     - repair after routing: 137 hold buffers, 274 nets routed again
     - +25.5 extracted
     - 0
     - +5.3 fast
     -
     - 72 after the first pass, 0 at the end
     - 18,201 cells
     - 593ee2f
   * - signoff-12
     - pds_slice
     - full sign-off run of route-11 and eco-10
     - +25.5
     - 0
     - +5.3 fast
     - 0
     - 0
     - 18,201 cells, 58.6%
     - 593ee2f; SIGNOFF PASS, figures equal to signoff-8
   * - route-12
     - pds_seq
     - release run; detailed route 6 threads, 1 h 24 min
     - +6.9 at global route
     - 0
     - +12.0 fast at global route
     - 0
     - 0 (router)
     - 25,882 cells at global route
     - 593ee2f
   * - eco-11
     - pds_seq
     - repair after routing: nothing to repair
     - +16.9 extracted
     - 0
     - +4.5 fast
     -
     - 0
     - 25,897 cells
     - 593ee2f
   * - signoff-13
     - pds_seq
     - full sign-off run of route-12 and eco-11
     - +16.9
     - 0
     - +4.5 fast
     - 0
     - 0
     - 25,897 cells, 56.4%
     - 593ee2f; SIGNOFF PASS, figures equal to signoff-9
   * - route-13
     - pds_top
     - release run with the design's 320 ps transition limit in the top's SDC; detailed route 12 threads, 13.4 min
     - +21.8 at global route
     - 0
     - +14.9 fast at global route
     - 0
     - 2,145 first pass, 0 at the end
     - 7,701 cells
     - 593ee2f
   * - signoff-14
     - pds_top
     - sign-off run of route-13, stopped after four minutes
     - passed
     - 0
     - -0.97 fast (12 endpoints, ex_wb_addr[30] to u_slice3)
     -
     - not run
     - 7,701 cells
     - 593ee2f; slack failed; flat timing -1.3 ps hold at FF on 19 endpoints
   * - route-14
     - pds_top
     - route-13's repair after routing again, hold repaired under 5 ps: 108 hold buffers, 216 nets routed again
     - +45.96 by the repair's timer
     - 0
     - +5.14 fast by the repair's timer
     -
     - 2 after the first pass, 0 at the end
     - 7,809 cells
     - 3a233d6
   * - signoff-15
     - pds_top
     - full sign-off run of route-14
     - +44.7
     - 0
     - +4.0 fast
     - 0
     - 331 (M4.W.3, listed)
     - 7,809 cells, 51.0%
     - 3a233d6; SIGNOFF OPEN: 28 passed, drc open on the tool row alone; ir 1.31% and 1.43%, sensor pins 0.62% and 0.45%, partition-pin slew at most 264.8 ps, port skew 46.7 ps; flat timing passes
   * - route-15
     - pds_slice
     - final run, make -j 3 signoff from an empty build folder; detailed route 6 threads, 44.8 min
     - +17.7 at global route
     - 0
     - +10.4 fast at global route
     - 0
     - 0 (router)
     - 18,064 cells at global route
     - e0b3755
   * - eco-12
     - pds_slice
     - repair after routing: 137 hold buffers, 274 nets routed again
     - +25.5 extracted
     - 0
     - +5.3 fast
     -
     - 72 after the first pass, 0 at the end
     - 18,201 cells
     - e0b3755
   * - signoff-16
     - pds_slice
     - full sign-off run of route-15 and eco-12
     - +25.5
     - 0
     - +5.3 fast
     - 0
     - 0
     - 18,201 cells, 58.6%
     - e0b3755; SIGNOFF PASS, figures equal to signoff-12; mutants 93.3%
   * - route-16
     - pds_seq
     - final run; detailed route 6 threads, 59.7 min
     - +6.9 at global route
     - 0
     - +12.0 fast at global route
     - 0
     - 0 (router)
     - 25,882 cells at global route
     - e0b3755
   * - eco-13
     - pds_seq
     - repair after routing: nothing to repair
     - +16.9 extracted
     - 0
     - +4.5 fast
     -
     - 0
     - 25,897 cells
     - e0b3755
   * - signoff-17
     - pds_seq
     - full sign-off run of route-16 and eco-13
     - +16.9
     - 0
     - +4.5 fast
     - 0
     - 0
     - 25,897 cells, 56.4%
     - e0b3755; SIGNOFF PASS, figures equal to signoff-13
   * - route-17
     - pds_top
     - final run; detailed route 12 threads, 14.9 min; repair after routing: 108 hold buffers
     - +45.96 by the repair's timer
     - 0
     - +5.14 fast by the repair's timer
     - 0
     - 2,145 first pass, 0 at the end; 0 after the repair
     - 7,809 cells
     - e0b3755
   * - signoff-18
     - pds_top
     - full sign-off run of route-17
     - +44.7
     - 0
     - +4.0 fast
     - 0
     - 331 (M4.W.3, listed)
     - 7,809 cells, 51.0%
     - e0b3755; SIGNOFF OPEN: 28 passed, drc open on the tool row alone; figures equal to signoff-15; make ended with status 0 after 2 h 25 min
   * - route-18
     - pds_slice
     - release 1.1, memory clocks gated; detailed route 6 threads, 47.0 min; eco-14 found nothing to repair
     - +23.3 at global route
     - 0
     - +11.8 fast at global route
     - 0
     - 9,287 first pass, 0 at the end
     - 19,097 cells
     - ca8c457
   * - route-19
     - pds_seq
     - release 1.1; detailed route 6 threads, 48.9 min; eco-15 found nothing to repair
     - +8.1 at global route
     - 0
     - +12.0 fast at global route
     - 0
     - 9,313 first pass, 0 at the end
     - 25,676 cells
     - ca8c457
   * - route-20
     - pds_top
     - release 1.1, on the gated partitions' views
     - met
     - 0
     - met
     - 0
     - 0 (router)
     - 7,061 cells
     - ca8c457; signoff-21 FAIL on clocks alone: u_reset.slice_stage2[0] 63.4 ps before the mean at SS (limit 55.5), stopped in its drc
   * - route-21
     - pds_top
     - route-20 from its repair after routing, with the port-register step: 2 delay buffers, 1 hold buffer, 5 nets routed again
     - +29.45 by the repair's timer
     - 0
     - +5.82 fast by the repair's timer
     - 0
     - 0
     - 7,064 cells
     - d5f8f23
   * - signoff-22
     - pds_slice
     - full sign-off run of route-18 and eco-14
     - +32.2
     - 0
     - +4.2 fast
     - 0
     - 0
     - 19,097 cells, 59.3%
     - d5f8f23; SIGNOFF PASS, figures equal to signoff-19 (ca8c457); power 27.69 mW
   * - signoff-23
     - pds_seq
     - full sign-off run of route-19 and eco-15
     - +20.1
     - 0
     - +8.4 fast
     - 0
     - 0
     - 25,676 cells, 56.2%
     - d5f8f23; SIGNOFF PASS, figures equal to signoff-20 (ca8c457); power 11.85 mW
   * - signoff-24
     - pds_top
     - full sign-off run of route-21
     - +27.2
     - 0
     - +5.8 fast
     - 0
     - 357 (M4.W.3, listed)
     - 7,064 cells, 51.0%
     - d5f8f23; SIGNOFF OPEN: 28 passed, drc open on the tool row alone; power 128.2 mW; make ended with status 0
   * - confirm-1
     - all levels
     - one make -j 3 signoff from an empty build folder, 2 h 15 min
     - +32.2, +20.1, +27.2
     - 0
     - +4.2, +8.4, +5.8 fast
     - 0
     - 357 (M4.W.3, listed)
     - as signoff-22, -23, -24
     - 8fa819e; the same verdicts; runs/signoff.csv unchanged by --record
   * - route-22
     - pds_top
     - release 1.2, on the new views, from synthesis; repair after routing failed: DRT-1231 on u_pkt.skid_data[3]/SE, then 6 markers round a port-register delay buffer that no reroute cleared
     - +16.8 at global route
     - 0
     - +14.0 fast at global route
     - 0
     - 0 (router), 6 after the repair
     - 7,203 cells at global route
     - 25225d4 to 5f63b49
   * - route-23
     - pds_top
     - route-22 from its repair after routing, port registers aimed at 50 ps: 1 delay buffer, 38 hold buffers, one router stop answered by rerouting 75 nets
     - +66.4
     - 0
     - +4.9 fast
     - 0
     - 0
     - 7,242 cells
     - 44841c5
   * - signoff-25
     - pds_slice
     - full sign-off run of route-18, views of release 1.2
     - +32.2
     - 0
     - +4.2 fast
     - 0
     - 0
     - 19,097 cells
     - 44841c5; SIGNOFF PASS, figures equal to signoff-22; release bars FAIL on mutants alone (83.3%, tool row)
   * - signoff-26
     - pds_seq
     - full sign-off run of route-19, views of release 1.2
     - +20.1
     - 0
     - +8.4 fast
     - 0
     - 0
     - 25,676 cells
     - 44841c5; SIGNOFF PASS, figures equal to signoff-23; release bars PASS
   * - signoff-27
     - pds_top
     - full sign-off run of route-23 on the new views
     - +66.4
     - 0
     - +4.9 fast
     - 0
     - 331 (M4.W.3, listed)
     - 7,242 cells
     - 44841c5; SIGNOFF OPEN on the tool row alone; power 128.1 mW, IR 0.606%, port skew 46.9 ps
   * - route-24
     - pds_slice
     - release 1.2's release run, from an empty build folder; detailed route 6 threads, 41 min 48 s
     - as route-18
     - 0
     - as route-18
     - 0
     - 0 at the end
     - 19,097 cells; DEF byte for byte route-18's
     - d866230
   * - route-25
     - pds_seq
     - release 1.2's release run, from an empty build folder; detailed route 6 threads, 43 min 54 s
     - as route-19
     - 0
     - as route-19
     - 0
     - 0 at the end
     - 25,676 cells; DEF byte for byte route-19's
     - d866230
   * - route-26
     - pds_top
     - release 1.2's release run, on views with the 2 ps late allowance, from synthesis (after the first make stopped in it on the views race)
     - +66.37 by the repair's timer
     - 0
     - +5.01 fast by the repair's timer
     - 0
     - 0
     - 7,242 cells; DEF byte for byte route-23's
     - d866230
   * - signoff-28
     - pds_slice
     - full sign-off run of route-24
     - +32.2
     - 0
     - +4.2 fast
     - 0
     - 0
     - 19,097 cells
     - d866230; SIGNOFF PASS, figures equal to signoff-25; release bars FAIL on mutants alone (83.3%, tool row)
   * - signoff-29
     - pds_seq
     - full sign-off run of route-25
     - +20.1
     - 0
     - +8.4 fast
     - 0
     - 0
     - 25,676 cells
     - d866230; SIGNOFF PASS, figures equal to signoff-26; release bars PASS
   * - signoff-30
     - pds_top
     - full sign-off run of route-26
     - +66.4
     - 0
     - +4.9 fast
     - 0
     - 331 (M4.W.3, listed)
     - 7,242 cells
     - d866230; SIGNOFF OPEN on the tool row alone, figures equal to signoff-27; runs/signoff.csv unchanged by --record
   * - route-27
     - pds_slice
     - release 1.2's uninterrupted run, from an empty build folder; detailed route 6 threads, 51 min 56 s
     - as route-18
     - 0
     - as route-18
     - 0
     - 0 at the end
     - 19,097 cells; DEF byte for byte route-18's
     - d706b7e
   * - route-28
     - pds_seq
     - release 1.2's uninterrupted run, from an empty build folder; detailed route 6 threads, 53 min 31 s
     - as route-19
     - 0
     - as route-19
     - 0
     - 0 at the end
     - 25,676 cells; DEF byte for byte route-19's
     - d706b7e
   * - route-29
     - pds_top
     - release 1.2's uninterrupted run, from synthesis on the views of route-27 and route-28; detailed route 12 threads, 15 min 13 s
     - +66.37 by the repair's timer
     - 0
     - +5.01 fast by the repair's timer
     - 0
     - 0
     - 7,242 cells; DEF byte for byte route-23's
     - d706b7e
   * - signoff-31
     - pds_slice
     - full sign-off run of route-27
     - +32.2
     - 0
     - +4.2 fast
     - 0
     - 0
     - 19,097 cells
     - d706b7e; SIGNOFF PASS, figures equal to signoff-28; release bars FAIL on mutants alone (83.3%, tool row)
   * - signoff-32
     - pds_seq
     - full sign-off run of route-28
     - +20.1
     - 0
     - +8.4 fast
     - 0
     - 0
     - 25,676 cells
     - d706b7e; SIGNOFF PASS, figures equal to signoff-29; release bars PASS
   * - signoff-33
     - pds_top
     - full sign-off run of route-29, within the make
     - +66.4
     - 0
     - +4.9 fast
     - 0
     - 331 (M4.W.3, listed)
     - 7,242 cells
     - d706b7e; SIGNOFF FAIL on levels (it read the slice's release report, written beside the make) and OPEN on the tool row; figures equal to signoff-30
   * - signoff-34
     - pds_top
     - full sign-off run of route-29 again, with the release reports moved out of build/signoff
     - +66.4
     - 0
     - +4.9 fast
     - 0
     - 331 (M4.W.3, listed)
     - 7,242 cells
     - d706b7e; SIGNOFF OPEN on the tool row alone, levels reading both partitions' PASS; figures equal to signoff-30; runs/signoff.csv unchanged by --record
   * - route-30
     - pds_slice
     - release 1.2's run without a break, from an empty build folder on a newly set up machine; detailed route 6 threads, 45 min 41 s
     - as route-18
     - 0
     - as route-18
     - 0
     - 0 at the end
     - 19,097 cells; every sign-off figure equal to route-27's
     - ba641c6
   * - route-31
     - pds_seq
     - release 1.2's run without a break, from an empty build folder on a newly set up machine; detailed route 6 threads, 47 min 38 s
     - as route-19
     - 0
     - as route-19
     - 0
     - 0 at the end
     - 25,676 cells; every sign-off figure equal to route-28's
     - ba641c6
   * - route-32
     - pds_top
     - release 1.2's run without a break, from synthesis on the views of route-30 and route-31; detailed route 12 threads, 13 min 32 s
     - +66.37 by the repair's timer
     - 0
     - +5.01 fast by the repair's timer
     - 0
     - 0
     - 7,242 cells; every sign-off figure equal to route-29's
     - ba641c6
   * - signoff-35
     - pds_slice
     - full sign-off run of route-30, within the make
     - +32.2
     - 0
     - +4.2 fast
     - 0
     - 0
     - 19,097 cells
     - ba641c6; SIGNOFF PASS, figures equal to signoff-31; release bars FAIL on mutants alone (83.3%, tool row)
   * - signoff-36
     - pds_seq
     - full sign-off run of route-31, within the make
     - +20.1
     - 0
     - +8.4 fast
     - 0
     - 0
     - 25,676 cells
     - ba641c6; SIGNOFF PASS, figures equal to signoff-32; release bars PASS
   * - signoff-37
     - pds_top
     - full sign-off run of route-32, within the make
     - +66.4
     - 0
     - +4.9 fast
     - 0
     - 331 (M4.W.3, listed)
     - 7,242 cells
     - ba641c6; SIGNOFF OPEN on the tool row alone, levels reading both partitions' PASS; figures equal to signoff-34; runs/signoff.csv unchanged by --record; release bars FAIL on the M4.W.3 tool row and on levels, which reads the slice's release FAIL
   * - grt-8
     - pds_slice
     - release 1.3 trial from route-30's placement: the north band's trunk across bank 2's channel, fed from clknet_0_clk (band +4.9 ps at SS, +4.2 at FF on the tree step), and the port-register step
     - +53.2
     - 0
     - +12.0 fast
     - 0
     - not run
     - 17,993 cells, 236 hold buffers at global route (1,509 on route-30); band +5.7 ps at FF on the global route; trunk routed 3 x 31 um over pins 1 x 31 um
     - working tree of e1a40a9, before the reserved sites
   * - grt-9
     - pds_slice
     - as grt-8 from a new floorplan with the trunk's two sites kept free through placement; trunk fed from clknet_0_clk (band +9.9 ps at SS, +7.1 at FF on the tree step)
     - +22.1
     - 0
     - +10.4 fast
     - 0
     - not run
     - 17,935 cells, 169 hold buffers at global route; band +10.1 ps at FF on the global route, past the 10 ps aim; trunk routed 13 x 31 um
     - working tree of e1a40a9, before the finer feed
   * - grt-10
     - pds_slice
     - grt-9's placement, the trunk's feed chosen over every level with up to two delay buffers: clk through one BUFx2 (band +1.5 ps at SS, +1.6 at FF on the tree step)
     - +22.1
     - 0
     - +11.3 fast
     - 0
     - not run
     - 17,908 cells, 243 hold buffers at global route; band +0.9 ps at FF on the global route; trunk routed 1 x 31 um
     - e1a40a9
   * - place-8
     - pds_top
     - release 1.3 trial on route-30's and route-31's views: partition clock pins at 0 ps transition in every ideal-clock stage, no latency
     - +43.2
     - 0
     - not run
     - not run
     - not run
     - 5,442 cells, SLVT 401 (7.4%; 1,160 of 5,389, 21.5%, at route-32's placement); no setup miss at the floorplan or the placement repair (734 and 758 on route-32); probe -71.5 to +89.5 ps at SS
     - working tree of e1a40a9
   * - place-9
     - pds_top
     - as place-8 with the pin latencies (SS figures in the two-corner stages)
     - +1.2
     - 0
     - not run
     - not run
     - not run
     - 5,413 cells, SLVT 396 (7.3%); probe 0.0 ps at SS; at TT and FF on the stage's SDC 20.4 and 32.3 ps, and 0.0 with each corner's own figures
     - e1a40a9
   * - cts-4
     - pds_top
     - the tree step on place-9 with route-30's and route-31's views, with the shared port-register step
     - +10.8
     - 0
     - +15.0 fast
     - not run
     - not run
     - 6,943 cells, SLVT 403 (5.8%); no pin latency left in the stage's SDC; port registers -15.6 to +8.4 ps at SS
     - e1a40a9
   * - route-33
     - pds_slice
     - release 1.3's run without a break, from an empty build folder: the north trunk, the port-register step and the budgets re-read at global route; detailed route 6 threads, 45 min 53 s
     - +31.20 by the repair's timer
     - 0
     - +9.15 fast by the repair's timer
     - 0
     - 0 at the end
     - 17,909 cells (19,097 on route-30); 3,014 hold buffers at the tree step, 4 by its repair, 243 at global route (2,883, 9 and 1,509); global route as grt-10
     - e1a40a9
   * - route-34
     - pds_seq
     - release 1.3's run without a break; budgets re-read at global route; detailed route 6 threads, 54 min 40 s
     - +21.15 by the repair's timer
     - 0
     - +8.72 fast by the repair's timer
     - 0
     - 0 at the end
     - 25,674 cells (25,676); 2,405, 8 and 21 hold buffers (2,405, 8 and 23)
     - e1a40a9
   * - route-35
     - pds_top
     - release 1.3's run without a break, from synthesis on the views of route-33 and route-34, with the partition pins' ideal-clock transition and latencies; detailed route 12 threads, 14 min 17 s
     - +34.1 at global route
     - 0
     - +14.1 fast at global route
     - 0
     - 0
     - 7,831 cells (7,242), SLVT 411 (5.2%; 16.1% on route-32); 1,577 hold buffers at the tree step, 50 by its repair, 298 at global route, 33 after routing (1,210, 44, 283 and 38); 175 port delay buffers at the tree step (none)
     - e1a40a9
   * - signoff-38
     - pds_slice
     - full sign-off run of route-33, within the make
     - +31.2
     - 0
     - +9.2 fast
     - 0
     - 0
     - 17,909 cells
     - e1a40a9; SIGNOFF PASS; power 27.58 mW (27.69), leakage 1.193 mW; port-register skew 44.7 ps at SS, 29.0 at FF (49.9 and 43.0 on signoff-35)
   * - signoff-39
     - pds_seq
     - full sign-off run of route-34, within the make
     - +21.1
     - 0
     - +8.7 fast
     - 0
     - 0
     - 25,674 cells
     - e1a40a9; SIGNOFF PASS; power 11.85 mW, leakage 0.296 mW; port-register skew 29.1 ps
   * - signoff-40
     - pds_top
     - full sign-off run of route-35, within the make
     - +55.9
     - 0
     - +5.4 fast
     - 0
     - 331 (M4.W.3, listed)
     - 7,831 cells
     - e1a40a9; SIGNOFF OPEN on the tool row alone, levels reading both partitions' PASS; power 126.4 mW with the sensor once (128.1 on signoff-37, 126.7 restated); port-register skew 38.7 ps (46.9)
   * - route-36
     - pds_slice
     - release 1.4: the shift and flow SDCs without a case on scan_en (flow: setup false only), from an empty build folder by make views-routed at 3735bff; detailed route 6 threads, 1 h 00 min
     - +33.30 by the repair's timer
     - 0
     - +6.21 fast by the repair's timer
     - 0
     - 0 at the end
     - 17,881 cells; 3,083 hold buffers at the tree step (62 at SE pins), 3 by its repair, 192 at global route (3,014, 4 and 243)
     - 3735bff
   * - route-37
     - pds_seq
     - release 1.4, as route-36; detailed route 6 threads, 56 min
     - +21.71 by the repair's timer
     - 0
     - +8.75 fast by the repair's timer
     - 0
     - 0 at the end
     - 25,678 cells; 2,406, 8 and 24 hold buffers (2,405, 8 and 21)
     - 3735bff
   * - route-38
     - pds_top
     - release 1.4's make at 3c6e959 on the views of route-36 and route-37, with the readback mend in top_status; detailed route 12 threads, 18 min
     - +92.05 by the repair's timer
     - 0
     - +3.5 fast at sign-off
     - 0
     - 0
     - 8,159 cells (7,831); 1,864 hold buffers at the tree step (626 at partition inputs), 40 by its repair, 319 at global route, 6 after routing; 174 port delay buffers
     - 3c6e959
   * - signoff-41
     - pds_slice
     - full sign-off run of route-36, within the make
     - +33.3
     - 0
     - +6.2 fast
     - 0
     - 0
     - 17,881 cells
     - 3c6e959; SIGNOFF PASS; shift setup +1,722.3 ps; 30,751 timed endpoints (25,206); port-register skew 48.2 ps at SS (func)
   * - signoff-42
     - pds_seq
     - full sign-off run of route-37, within the make
     - +21.7
     - 0
     - +8.8 fast
     - 0
     - 0
     - 25,678 cells
     - 3c6e959; SIGNOFF PASS; 23,251 timed endpoints (18,722); port-register skew 28.1 ps
   * - signoff-43
     - pds_top
     - full sign-off run of route-38, within the make
     - +92.0
     - 0
     - +3.5 fast
     - 0
     - 331 (M4.W.3, listed)
     - 8,159 cells
     - 3c6e959; SIGNOFF OPEN on the tool row alone; 10,673 timed endpoints (9,490); power 126.53 mW; IR 0.637% VDD

Figures from the bench (``signoff run signoff/pds_top.toml --only
lock,design,bench``, commit 03be699): load_cycles 70, fabric_stall_cycles 0,
operand_latency_cycles 3, write_latency_cycles 7.

Records
-------

* Bank queue depth: four interleaved misaligned streams stalled the fabric.
* Scan chains of the slice: the slice's flops outgrew four chains.
* Scan enable in the placement constraints: the scan enable's fanout set the placed slack.
* Burst-engine count: the burst-engine count from the first synthesis.
* Top congestion over the sequencer: the top overflowed over the sequencer.
* Clock trees and global routing: hold buffers ran out in the first slice tree; the top's tree
  against the partitions' insertion delays; global routing.
* Mutants and coverage: the mutant survivors and the tests that answered them.
* Partition routing and first sign-off runs: both partitions routed, their
  first full sign-off runs, and the repair after routing.
* Static IR drop of the slice: the slice's drop at its macros and the grid
  that brings it under the limit.
* The top on the routed partitions: the top's tree, routing and sign-off on
  the routed views.
* Flat timing across the hierarchy: flat timing of all levels in sta.
* Scan flush and reset simulations: scan flush through every chain and the
  four-state reset simulation.
* Layout checks on the final databases: SLVT, utilization, channels, outline,
  sensor, M7, port registers and the sensor's supply.
* Hand-off views: the release run: release 1.2's views, the top laid out on
  them, and its failed repairs after routing.
* Slice hold repair at global route, release 1.0 against 1.1: the clock net
  that detoured round the macro row.
* Hold repair at the clock tree: where the partitions' hold buffers came from,
  and the chains ordered by clock net.
* The top's power grid: where the top's drop lay and the grid built around the
  partitions' current nodes.
* Partitions laid out again: both partitions with the new chains, margins and
  grid, the repair after routing, and the slice's sign-off.
* Stage times: wall time and peak memory of each flow stage.
* The closing run: every level from an empty build folder, the leaf step,
  the repair router's rule fix and the sign-off runs of all three levels.
* The release run: one make signoff from an empty build folder, the design's
  transition limit at the top, the top's hold repaired after routing under
  5 ps, and the sign-off runs of all three levels.
* Figures of the known risks: the five risks of the specification measured on
  the layouts.
* Hand-off views rebuilt from the same databases: every view written twice and
  compared.
* Partition views against the flat run: the top timed on the partitions'
  views and flat, endpoint by endpoint at the boundary, and the cause of the
  differences.
* The final run: one make signoff from an empty build folder on a clean
  checkout, with every level built, signed and checked in 2 h 25 min.
* Memory clock gating: the baseline: each memory's 1.0 power on the sign-off
  workload against its port and gate duty, and the power bound of each memory
  for release 1.1 (make memory-duty).
* Memory clock gating: the release run: every level laid out again with gated
  memory clocks, the top's port registers set again after routing, and each
  memory's power against its bound.
* Readback order and shift timing: the release run: the readback header held
  until its data, shift timing of every register and of scan_en, release 1.4.
