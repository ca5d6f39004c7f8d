Hand-off views: the release run
===============================

Release 1.2 changes no RTL and no partition layout. The partitions' timing
views are now measured from their own timing (the plan, section "Hand-off
timing views"), the top no longer derates the partition instances, and the
top was laid out again on the new views from its synthesis. The run record
"Partition views against the flat run" gives the views' comparison with flat
timing before and after.

The run
-------

The partitions were built from an empty build folder on a clean checkout of
dddf4e5 (release 1.1's inputs, 01:14 to 02:33). ``make -j 3 signoff
SIGNOFF_FLAGS=--record`` then ran in the same folder on each later commit.
The stamps left every partition stage as it was and reran their views, both
partitions' sign-off runs and the whole top.

.. list-table::
   :header-rows: 1

   * - commit
     - what happened
   * - 25225d4
     - views of every level; the top through routing (route-22, no router
       marker); the repair after routing stopped in the router on
       ``u_pkt.skid_data[3]/SE`` (DRT-1231, a pin without an access point)
   * - 0622c70
     - the nets beside the 41 changed cells routed again: the same stop
   * - 9381d35
     - the nets around the pin routed again after the stop: the router
       finished, with 6 markers between ``clk_port_eco_3_net`` and
       ``u_wnet.half_credit_slot[9]`` (M2) and a short on M5
   * - 38fba53, 5f63b49
     - the markers' 4 nets, then 40 and 77 nets around them, routed again:
       the same 6 markers each round
   * - 37d6bdf
     - two free sites either side of each of the port-register step's delay
       buffers: the buffer was legalized into the same gap, and the router
       ended with 7 markers
   * - 44841c5
     - the port-register step aims at 50 ps from the mean, not 30 ps: one
       delay buffer (``u_reset.slice_stage2[0]``, -57.0 ps before the step),
       38 hold buffers; the router stopped once on the same pin, routed the
       75 nets around it again and finished with 0 markers (route-23)

The six markers stood where the port-register step's third delay buffer, in
front of ``u_wnet.seq_credit_slot[11]`` (-46.9 ps from the mean at SS), had
been legalized into a 0.32 um gap between fillers beside
``u_wnet.seq_credit_slot[14]``. No reroute moved them, since they came from
the cells' own pins, and padding did not move the buffer. The aim of the
step was a choice within the limit of 55.5 ps, so that register now keeps
its place. We did not find why that gap gives the router no legal route.

Results
-------

.. list-table::
   :header-rows: 1

   * - run
     - result
   * - signoff-25 pds_slice
     - SIGNOFF PASS, every figure equal to signoff-22; runs/signoff.csv
       unchanged by --record
   * - signoff-26 pds_seq
     - SIGNOFF PASS, every figure equal to signoff-23
   * - release bars, pds_slice
     - FAIL on mutants alone (83.3%, the tool row)
   * - release bars, pds_seq
     - PASS, 29 passed
   * - flat timing, route-23
     - func SS setup +20.1, hold +14.2 ps; TT setup +212.3, hold +14.3 ps;
       FF setup +266.8, hold +4.2 ps; shift TT hold +15.3 ps; all PASS
