Flat timing across the hierarchy
================================

The flat check reads pds_top with its four pds_slice instances, the pds_seq
instance and the thermal sensor's Liberty view as one netlist, in one sta
session for each mode and corner. Each session reads the standard cells of its
corner only (SS or FF, LVT, RVT and SLVT), the SRAMs' typical views (the SDC
derates them by 10% each way) and the sensor's view of that corner. The top's
SPEF is read first, then each partition's SPEF into its own instance with
``read_spef -path``. The mode's SDC is read unchanged, with the clock tree
marked built so that its port budgets count from the propagated tree, and every
clock is propagated. A run fails on a negative setup or hold slack, a missing
input, an sta error, a driver of a net without parasitics, a register that no
clock reaches, and, in the functional mode, any finding of ``check_setup``.

The commands, from the project's root::

    make -f scripts/flat_timing.mk flat-timing FLAT_TOP=build/top_prev
    make -f scripts/flat_timing.mk flat-timing-func-slow FLAT_TOP=build/top_prev
    make -f scripts/flat_timing.mk flat-timing-selftest FLAT_TOP=build/top_prev

Without ``FLAT_TOP`` the top's final results are read. Reports go to
``build/checks/flat/MODE-CORNER/``: ``flat.log``, ``summary.txt``, the two
worst paths of every group with slew, load, fanout and input pins
(``setup_paths.txt``, ``hold_paths.txt``), every failing endpoint
(``setup_failing.txt``, ``hold_failing.txt``), ``annotation.txt`` and
``check_setup.txt``. The partitions are separate path groups, so the worst path
of each partition is listed beside the top's.

Inputs
------

.. list-table::
   :header-rows: 1

   * - level
     - netlist
     - parasitics
   * - pds_top
     - previous top layout (build/top_prev/6_final.v), routed against the
       partitions' estimated views
     - build/top_prev/6_final.spef
   * - pds_slice (u_slice0 to u_slice3)
     - results/asap7/pds_slice/base/6_final.v
     - handoff/pds_slice_ss.spef and _ff.spef, before the post-route repair
   * - pds_seq (u_seq)
     - results/asap7/pds_seq/base/6_final.v
     - handoff/pds_seq_ss.spef and _ff.spef, before the post-route repair

ASAP7 has one RC set, so the slow and fast SPEFs of a partition differ only in
their date line. The flat design has 129,601 instances. Every driver of a net
is annotated. The 2,149 CTS dummy loads (``clkload*``) drive no net and are not
counted. Nets that cross a boundary take their top part from the top's SPEF
and their inner part from the partition's: ``clk_trunk_u_slice0_net`` loads its
driver with 6.38 fF of wire (0.39 fF in the top, 5.99 fF in the slice).

Results
-------

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup WNS (ps)
     - setup TNS (ps)
     - failing
     - hold WNS (ps)
     - hold TNS (ps)
     - failing
     - run time (s)
     - verdict
   * - func, slow
     - -63.8
     - -208.8
     - 8
     - -6.9
     - -8.0
     - 3
     - 174
     - FAIL (setup, hold)
   * - func, fast
     - +129.8
     - 0
     - 0
     - -14.1
     - -507.7
     - 93
     - 156
     - FAIL (hold)
   * - shift, slow
     - +6301.9
     - 0
     - 0
     - +13.9
     - 0
     - 0
     - 138
     - FAIL (25,031 registers unclocked)
   * - shift, fast
     - +6575.5
     - 0
     - 0
     - +2.4
     - 0
     - 0
     - 146
     - FAIL (25,031 registers unclocked)

The four runs took 10 min 15 s in all at two threads, on a shared machine.
Reading the libraries takes 13 s, linking 2 s and the six SPEFs 45 to 55 s.
The SDC takes 40 to 65 s, because ``at_mean_arrival`` times the whole design
before the port delays are set, and timing and reports take another 30 to 40 s.

The worst path of each region (startpoint to endpoint):

.. list-table::
   :header-rows: 1

   * - run
     - region
     - slack (ps)
     - startpoint
     - endpoint
   * - func, slow, setup
     - u_slice3
     - -63.8
     - scan_in[17]
     - u_slice3/u_wq.in_shared$_DFF_P_/SI
   * - func, slow, setup
     - u_seq
     - -18.5
     - scan_in[20]
     - u_seq/u_arbiter.araddr[20]$_DFF_P_/SI
   * - func, slow, setup
     - u_slice3
     - -12.8
     - u_reset.slice_stage2[3]$_DFF_P_/CLK
     - u_slice3/g_bank[0].g_half[0].u_ram.u_macro/wen_in
   * - func, slow, setup
     - top
     - +4.8
     - u_reset.slice_stage2[3]$_DFF_P_/CLK
     - ex_rda_ready[3]
   * - func, slow, hold
     - top
     - -6.9
     - task_data[7]
     - u_pkt.skid_data[7]$_DFF_P_/D
   * - func, fast, hold
     - top
     - -14.1
     - u_seq/u_wnout.wn_mask[0]$_DFF_P_/CLK
     - u_wnet.centre_mask[0]$_DFF_P_/D
   * - func, fast, hold
     - u_slice0 to 3
     - +7.1
     - u_slice0/u_wq.g_bank[2].g_entry[6].word_q[127]$_DFF_P_/CLK
     - u_slice0/u_wq.g_bank[3].g_entry[3].word_q[15]$_DFF_P_/SI
   * - func, fast, hold
     - u_seq
     - +9.7
     - u_seq/u_control.u_mmio.head_data[58]$_DFF_P_/CLK
     - u_seq/u_control.u_program_store.u_macro/wd_in[58]

The eight setup failures at slow are six scan inputs of u_slice3 and u_seq,
fed from ``scan_in[15]`` to ``scan_in[21]`` across the outline (``place3170``
drives 46 fF into u_slice3's port buffer at 157 ps slew), and two SRAM write
enables in u_slice3 behind the top's reset stage ``u_reset.slice_stage2[3]``.
Of the three hold failures at slow, two are the sequencer's write-network
outputs into ``u_wnet.centre_mask[0]`` and ``centre_slot[0]`` (-0.8 and -0.3
ps). All 93 hold failures at fast end at the top's ``u_wnet.centre_*``
registers. Figures on SRAM pins rest on the typical-only
SRAM views and are estimates.

Partition clocks arrive early
-----------------------------

The top's tree was built to drive each partition pin early by an estimated
insertion delay, 283.8 ps slow and 158.3 ps fast. The routed partitions need
less, so their registers now clock before the top's:

.. list-table::
   :header-rows: 1

   * - instance
     - pin, slow (ps)
     - inside, slow (ps)
     - against top mean, slow: top alone / flat (ps)
     - inside, fast (ps)
     - against top mean, fast: top alone / flat (ps)
   * - u_slice0
     - 245.6
     - 227.2
     - +22.0 / -35.5
     - 135.6
     - +22.0 / -0.5
   * - u_slice1
     - 241.5
     - 227.2
     - +17.8 / -39.7
     - 135.6
     - +18.3 / -4.3
   * - u_slice2
     - 245.1
     - 227.3
     - +21.4 / -35.9
     - 135.7
     - +21.1 / -1.4
   * - u_slice3
     - 244.8
     - 227.1
     - +21.1 / -36.4
     - 135.6
     - +20.7 / -1.9
   * - u_seq
     - 253.9
     - 211.9
     - +26.6 / -42.5
     - 126.2
     - +3.7 / -25.0

The top's registers average 508.3 ps slow and 294.1 ps fast in both analyses.
"Top alone" is the top's own final timing with the estimated views, which gave
setup +41.7 ps slow and +184.1 ps fast, and hold +0.3 ps at both corners.
Flat, the sequencer launches about 70 ps earlier than those views said at slow
and 29 ps earlier at fast. That is the hold failure at fast (launch clock
244.5 ps at u_seq/u_wnout.wn_mask[0], capture 317.2 ps at
u_wnet.centre_mask[0]), and it takes about 57 ps from the slices' scan and
reset inputs at slow. Hold inside
the partitions is no worse flat than alone (slices +31.6 and +7.1 ps against
+31.1 and +7.1, sequencer +32.8 and +9.7 against +26.0 and +2.7). The fix is a
top rebuilt with the routed partitions' insertion delays (``TOP_VIEWS=routed``).

In the flat session the port budgets count from a slice register
(``u_slice0/u_wq.g_bank[1].g_entry[7].word_q[105]$_DFF_P_/CLK`` at slow),
because the partitions' registers are registers of the flat design and
outnumber the top's 28 to 1 (in sta the SDC helper also counts the SRAMs' clock
pins, which it skips in OpenROAD). The budgets therefore count from about 36 ps earlier than in the
top's own run. The hold failure on ``task_data[7]`` is such a port path. We kept
the SDC as it is.

Shift mode is not timed
-----------------------

With ``scan_en`` set to 1, sta disables the clock arc of every ASAP7 clock gate,
so 25,031 of the 27,492 registers get no clock and their checks are not timed.
One clock gate and one flop show it in both sta and OpenROAD 26Q2::

    u_icg CLK GCLK constant SE=1
    u_icg CLK GCLK when: !ENA*!SE constant SE=1

A constant 1 on ENA does the same, and a constant 0 on SE does not. The shift
slacks in the table therefore cover only the 2,461 ungated registers. With
the case analysis moved from the ``scan_en`` port to the 27,453 flop SE pins
(a scratch copy of the shift SDC, not kept), every register is clocked, no
endpoint is unconstrained, and shift gives setup +3,496.4 ps slow and
+4,763.7 ps fast, and hold -6.9 ps slow and -14.1 ps fast on the functional
paths above. Any shift-mode timing of this project with the same SDC in sta or
OpenROAD is likely to skip the same registers.

Self-test
---------

``flat-timing-selftest`` feeds three bad inputs and passes only when each run
fails for its own reason:

.. list-table::
   :header-rows: 1

   * - input
     - summary line
   * - slice SPEF path that doesn't exist
     - FLAT func slow: FAIL (missing build/checks/flat/selftest/absent.spef)
   * - top netlist cut after 20,000 lines
     - FLAT func slow: FAIL (sta error: Error: 171 .../top_cut.v line 20001, syntax error)
   * - fast corner, clk period 700 ps, slice SPEF without its first 40 nets
     - FLAT func fast: setup -281.2 ps TNS -43690.2 ps 390 failing, hold -14.1 ps ... 160 unannotated:
       FAIL (annotation: 160 unannotated, 0 partial, setup, hold)

The last runs at the fast corner, where the functional setup slack of the real
inputs is +129.8 ps, so that the setup failure comes from the shorter period
alone. The self-test took 3 min 7 s.

Not checked
-----------

- Slew, capacitance, fanout and pulse-width limits (the typical corner has its
  own runs, below).
- The new top layout, and the partitions after their post-route repair: both
  rewrite these inputs, so the figures above must be run again.
- Whether the flat port budgets should count from the top's registers only.

On the routed top
-----------------

The same four runs on the top that was routed against the partitions' routed
views (the run record "The top on the routed partitions", 6_final without the top's repair after routing), with
the partitions' SPEFs as above (``make checks``, commit 6e6872d). In the shift
mode the case of scan_en now sits on the scan flops' SE pins rather than on
the port: OpenSTA passes no clock edge through an ASAP7 clock gate whose SE is
held at 1, which had left 25,031 registers untimed in the first shift runs.
Since release 1.4 the shift SDCs themselves hold no case on scan_en, and
flat timing reads them as they are (the run record "Readback order and shift
timing: the release run").

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup WNS (ps)
     - failing
     - hold WNS (ps)
     - failing
     - verdict
   * - func, slow
     - -4.2
     - 1
     - +17.1
     - 0
     - FAIL (setup)
   * - func, fast
     - +139.2
     - 0
     - +7.1
     - 0
     - PASS
   * - shift, slow
     - +3387.8
     - 0
     - +17.1
     - 0
     - PASS
   * - shift, fast
     - +4759.2
     - 0
     - +7.1
     - 0
     - PASS

Every register is clocked and every driver annotated in all four. The fast
hold misses of the first top are gone, since its tree now drives each
partition's clock pin early by the routed insertion delay. The one setup miss
is a port path, ``scan_in[15]`` to ``u_slice3/u_wq.in_data[2]`` SI: its 500 ps
input budget counts from the mean clock arrival of the whole hierarchy when it
is read flat, not from the top's own registers, and the top's own
sign-off run passes it. It stays in signoff/pending under flat_timing.

The typical corner
------------------

``make flat-timing-typical`` runs the functional and the shift mode at TT with
the TT standard cells, the sensor's TT view and the partitions' TT SPEFs. It is
not part of ``make flat-timing``, whose slow and fast runs bound the typical
corner for setup and for hold. On the release run (route-11, route-12,
route-14) the two runs took 1 min 58 s together at two threads, and on the
final run (route-15, route-16, route-17) they print the same lines::

    FLAT func typical: setup 201.1 ps TNS 0.0 ps 0 failing, hold 10.6 ps TNS 0.0 ps 0 failing, 0 unannotated: PASS
    FLAT shift typical: setup 4448.8 ps TNS 0.0 ps 0 failing, hold 10.6 ps TNS 0.0 ps 0 failing, 0 unannotated: PASS
