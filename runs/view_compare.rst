Partition views against the flat run
====================================

pds_top contains four pds_slice instances (u_slice0 to u_slice3), one pds_seq
(u_seq) and the thermal sensor. The top's own timing, its repair and its
sign-off read the partitions through their Liberty views in build/views, and
the chip reads pds_top through its own. This check times the same top once on
the views and once flat, with every partition's netlist and SPEF, and compares
the two endpoint by endpoint. A view may read at most 1 ps more slack than
flat timing and at most 10 ps less.

The commands, from the project's root::

    make view-compare
    make view-compare-selftest

``make signoff`` runs it among its checks. Tables and logs go to
``build/checks/view_compare/MODE-CORNER/SESSION/``, and the report to
``build/checks/view_compare/differences.txt``.

How the two are compared
------------------------

- Four sta sessions for each mode (func, shift) and corner (slow, typical,
  fast), each of which gives setup and hold: ``views`` and ``flat`` for the
  partition boundaries, ``topview`` and ``topflat`` for pds_top's own view.
  24 sessions at two threads, eight side by side, took 3 min on this machine.
- Boundary endpoints (views against flat, both on the top's 6_final.v and
  6_final.spef and the mode's SDC, with the top's ports set false because each
  session counts their budgets from its own register mean):

  - top_register: the worst path through any partition output into each of
    the top's 425 register data pins;
  - partition_input: the worst path through each of the 721 partition inputs
    that a top register reaches;
  - partition_arc: each of the 22 input-to-output paths through a partition
    (``rst_n`` to the gated handshakes), from top register to top register.

- top_port: pds_top's view in a one-cell wrapper against the flat pds_top,
  both under the same harness SDC, with the port delays at 0 against the
  clock at its port, a 40 ps input edge and a 5 fF load, so that both count
  from the clock pin. 2,059 ports.
- scripts/view_compare.py pairs the endpoints. It fails on an endpoint
  missing from either side (a port timed only in the view is counted), on a
  table that is missing or unreadable, on a slack that is not a number, and on
  any difference outside the band. Its self-test fails, each for its own
  reason, on a slice view scaled 5%, a slice view shifted 2 ps optimistic, a
  missing endpoint, a missing table, a slack that is not a number, a missing
  view and a port timed only flat.

Before: write_timing_model
--------------------------

Releases 1.0 and 1.1 wrote the views with write_timing_model: one input edge
for every setup and hold value, one table per output taken from the late path
with no derate, and the top's derate on top. On release 1.0's layouts the old
check (setup at SS, hold at FF, 2,292 endpoints) gave::

    VIEW COMPARE: 2292 endpoints compared, largest difference +53.51 ps at slow setup u_slice0/wn_data[89]: FAIL

The extended check on release 1.1's layouts (route-18, route-19, route-21),
with those views, gave::

    VIEW COMPARE: 38724 endpoints compared, differences from -15.29 ps at func slow hold u_slice0/wn_data[106] to +311.23 ps at func slow hold ex_wb_ready[3]: FAIL

.. list-table::
   :header-rows: 1

   * - func, corner, check
     - lowest (ps)
     - highest (ps)
     - at
   * - slow setup
     - +1.06
     - +57.42
     - u_seq/rst_n
   * - slow hold
     - -15.29
     - +311.23
     - ex_wb_ready[3] (pds_top's view)
   * - typical setup
     - +0.28
     - +45.26
     - u_slice0/wn_data[116]
   * - typical hold
     - -10.98
     - +229.09
     - ex_wb_ready[3]
   * - fast setup
     - -0.18
     - +37.92
     - u_slice0/wn_data[116]
   * - fast hold
     - -9.16
     - +185.09
     - ex_wb_ready[3]

pds_top's own view read 918.87 ps of hold slack at ``ex_wb_ready[3]`` against
607.64 ps flat, since its one table per output is the late path's. The shift
mode gave the same rows.

The views as built
------------------

The plan's section "Hand-off timing views" gives the method. Three trials on
release 1.1's layouts led to it, each judged with this check on the same top
(a copy of the 1.1 build with the new partition views and pds_top's views
written again over them):

.. list-table::
   :header-rows: 1

   * - views
     - func slow setup (ps)
     - func slow hold (ps)
     - result
   * - measured, 5 points a table, loads set without reading the SPEF again
     - -1.99 to +24.60 (top port ``launch_data[18]``)
     - -19.19 to +2.66
     - FAIL
   * - 10 points a table, SPEF read again after each load
     - -6.17 to +3.08 (partition inputs +1.35 to +3.06)
     - -2.42 to +6.68
     - FAIL
   * - with the lumped-capacitance margins
     - -6.17 to +0.43
     - -7.59 to +0.87
     - PASS

In the first, pds_top's ``launch_data[18]`` read the same delay at 1, 4 and
10 fF: a load set after the first timing update is timed on the old parasitic
reduction. In the second, every partition input read about 2 ps optimistic
for setup and every output about 2 ps optimistic for hold, the signature of a
partition clock that arrives late in the views. The view's clock pin is a
lumped 8.7 fF (slice) where flat timing sees an RC net. With the pins'
capacitance alone (2.3 fF) the same inputs read 4.4 ps pessimistic. The
margins bound that error. The combinational arcs still read up to 3.3 ps
optimistic for hold (``u_slice1/rst_n`` to ``wn_credit[4]``): flat, the
slice's output buffer drives the top's RC wire, and its delay was 3.8 ps
shorter than into the lumped load of the tables. The early groups take the
clock margin a second time for it.

The release run
---------------

On the release run's layouts (route-18, route-19 and the top's route-23, laid
out on the new views), within ``make checks``::

    VIEW COMPARE: 38724 endpoints compared, differences from -8.62 ps at func slow hold axi_rready to +1.25 ps at shift fast setup u_wnet.half_credit_slot[37]$_DFF_P_/D: FAIL

.. list-table::
   :header-rows: 1

   * - func, corner, check
     - lowest (ps)
     - highest (ps)
     - outside the band
   * - slow setup
     - -6.11
     - +0.19
     - 0
   * - slow hold
     - -8.62
     - +0.12
     - 0
   * - typical setup
     - -4.56
     - +0.13
     - 0
   * - typical hold
     - -6.62
     - +0.00
     - 0
   * - fast setup
     - -3.34
     - +1.25
     - 1
   * - fast hold
     - -5.33
     - +0.13
     - 0

The shift mode gives the same rows. One endpoint in each mode lies outside:
``u_wnet.half_credit_slot[37]/D``, setup at FF from
``u_slice3/wn_credit_slot[7]``, where the view reads 888.00 ps against 886.75
ps flat. It is 0.25 ps past the 1 ps allowed, on a path with 888 ps of slack,
and optimistic.

Traced afterwards by a report of that path in a views session and in a flat
session (func, FF, route-23). The clock reaches ``u_slice3/clk`` 0.8 ps
later in the view, as the clock margin expects. The view's late
clock-to-output delay is 242.1 ps at a total load of 15.3 fF, where its table
gives about 255.6 ps: the timer reads the table at the effective capacitance
that the top's long wire leaves. The data reach ``endpoint_hold_600/A`` at
428.22 ps with a 93.8 ps transition, against 428.64 ps and 100.5 ps flat,
where the slice's ``output586`` buffer drives its own wire and the top's as
one net. The buffer after it is then 0.8 ps faster in the view. The late
groups carried no margin for that, so each late group of an output now takes
an allowance of 2 ps (the plan, "Hand-off timing views").

The same layouts and the same measured tables, written again with the
allowance (flow/common/views_liberty.py into a scratch work folder, then
``make -f scripts/view_compare.mk view-compare`` with that folder as WORK)::

    VIEW COMPARE func slow setup: 3227 endpoints, differences from -8.11 ps at u_wnet.centre_data[123]$_DFF_P_/D to -0.24 ps at rst_n, 0 over 1 ps and 0 under -10 ps: PASS
    VIEW COMPARE func fast setup: 3227 endpoints, differences from -5.34 ps at u_wnet.centre_data[123]$_DFF_P_/D to -0.02 ps at task_data[7], 0 over 1 ps and 0 under -10 ps: PASS
    VIEW COMPARE: 38724 endpoints compared, differences from -8.62 ps at func slow hold axi_rready to +0.13 ps at func fast hold axi_rdata[105]: PASS

The hold rows are unchanged, since the early groups did not move. The lowest
setup figure at SS fell from -6.11 to -8.11 ps, 1.9 ps inside the band.
make view-arcs passed on all nine rewritten views, and failed, as it must,
on the slice's FF view read with its old margins file, which has no late
allowance.

On the release run of d866230 (route-24 to route-26, whose layouts are those
of route-18, route-19 and route-23), within ``make checks``, the views
written by the flow give the same figures as the trial above, but for one
line. The trial wrote only the partitions' views again, and kept pds_top's
own views from before the allowance. With the flow's own views of pds_top,
whose late groups carry the allowance too, the top port ``axi_arlen[2]``
reads 728.346 ps of FF setup slack against 730.346 in the trial and 733.942
flat, so the lowest fast setup figure is -5.60 ps there::

    VIEW COMPARE func fast setup: 3227 endpoints, differences from -5.60 ps at axi_arlen[2] to -0.02 ps at task_data[7], 0 over 1 ps and 0 under -10 ps: PASS
    VIEW COMPARE: 38724 endpoints compared, differences from -8.62 ps at func slow hold axi_rready to +0.13 ps at func fast hold axi_rdata[105]: PASS

The uninterrupted release run of d706b7e (route-27 to route-29) gave every
VIEW COMPARE line of the release run of d866230 again, and so did the release
run of ba641c6 on a newly set up machine (route-30 to route-32).

.. list-table::
   :header-rows: 1

   * - func and shift, corner, check
     - before, release 1.1 (ps)
     - first 1.2 run, route-23 (ps)
     - release runs, route-26, route-29 and route-32 (ps)
   * - slow setup
     - +1.06 to +57.42
     - -6.11 to +0.19
     - -8.11 to -0.24
   * - slow hold
     - -15.29 to +311.23
     - -8.62 to +0.12
     - -8.62 to +0.12
   * - typical setup
     - +0.28 to +45.26
     - -4.56 to +0.13
     - -6.56 to -0.04
   * - typical hold
     - -10.98 to +229.09
     - -6.62 to +0.00
     - -6.62 to +0.00
   * - fast setup
     - -0.18 to +37.92
     - -3.34 to +1.25
     - -5.60 to -0.02
   * - fast hold
     - -9.16 to +185.09
     - -5.33 to +0.13
     - -5.33 to +0.13

The shift mode gives the same rows as func on every run. The release 1.1
column is the comparison of release 1.1's layouts and views near the top of
this record.
