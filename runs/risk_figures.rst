Figures of the known risks
==========================

scripts/risk_figures.tcl measures what the routed layouts show for each of the
requirements' five known risks, one line a figure::

    RISK <risk> <figure> <value> <unit> [where it was found]

The risks are ``pins``, ``operand``, ``bank_write``, ``write_network`` and
``sensor``. The script makes no pass or fail judgement of a figure. A session
fails, with a ``FAIL`` line and a non-zero exit, when an input is missing or a
query finds nothing. The plan's section "Known risks in the layout" answers
each risk with these figures.

We first ran it on release 1.0's layouts: the slice of route-11, the
sequencer of route-12 and the top of route-14 (the run record "The release
run"), as make checks runs it::

    make risk-figures

A first run on the closing run's layouts (route-8 to route-10), with the top
read from a copy of its results folder, gave the same figures for the
partitions, and for the top the figures that the release run changed are named
in the plan's section.

It took about 5 minutes at two threads. Logs, the flat check's reports and
``figures.txt`` with every figure line go to build/checks/risk_figures/. The
figures of release 1.2 are in the section "Release 1.2" below.

Sessions
--------

.. list-table::
   :header-rows: 1

   * - session
     - tool
     - reads
     - figures
     - time, peak memory
   * - pds_slice-ss
     - openroad
     - slice 6_final.odb, handoff/pds_slice_ss.spef, constraints/pds_slice_func.sdc
     - pin and macro layout, operand and bank-write setup
     - 29 s, 0.9 GB
   * - pds_slice-ff
     - openroad
     - the same at FF
     - operand and bank-write hold
     - 20 s, 0.7 GB
   * - pds_top
     - openroad
     - top 6_final.odb
     - top pins, channels, M7, write-network wiring, sensor keep-out
     - 22 s, 0.7 GB
   * - flat-ss
     - sta
     - scripts/flat_timing.tcl in the functional mode at SS: every level's
       netlist and SPEF, constraints/pds_top_func.sdc
     - write-network setup, transition at the slice pins, both latencies
     - under 2 min, 1.9 GB
   * - flat-ff
     - sta
     - the same at FF
     - write-network hold
     - under 2 min, 1.8 GB

The flat check inside the flat sessions gives its own verdict, which matches
that of make flat-timing on the same layouts::

    FLAT func slow: setup 23.8 ps TNS 0.0 ps 0 failing, hold 15.1 ps TNS 0.0 ps 0 failing, 0 unannotated: PASS
    FLAT func fast: setup 262.8 ps TNS 0.0 ps 0 failing, hold 3.4 ps TNS 0.0 ps 0 failing, 0 unannotated: PASS

How the figures are taken
-------------------------

- A pin's edge is the die edge that its first shape touches, and supply pins
  are left out. The pitch is between neighbouring north pins.
- Cell area counts standard cells and taps clipped to a region, fill and decap
  left out. The bands run across the core above and below the macro row, and a
  bank's channel lies between its two macros' facing edges.
- Track use is the length of signal wire in a region over the track length
  that each layer's own tracks give there. Vias are left out.
- The write network's nets are those on a data pin of a ``u_wnet`` register or
  on a partition's ``wn_*`` pin, followed through buffers and inverters. A hop's
  length is the Manhattan distance between the centres of the two stages'
  registers or pins.
- Latency counts the registers on the shortest path through the netlist, from
  ``axi_rdata`` to the bank macros' ``wdata_in`` in each slice and from
  ``ex_rd*_addr`` to ``ex_rd*_data``, with scan and clock-gate enables not
  followed. The event falls in the cycle after the last register, so the count
  is the latency in cycles, as the testbench measures it.
- Each timing figure is the worst path of its selection, with its start and
  end.

The latency walk shows the write path's registers::

    info write: register 1 such as u_seq/u_align.g_fifo[0].beat[0]$_DFF_P_, 256 cells
    info write: register 4 such as u_wnet.centre_data[0]$_DFF_P_, 128 cells
    info write: register 6 such as u_slice0/u_wq.in_data[0]$_DFF_P_, 512 cells
    info write: register 7 such as u_slice0/u_wq.g_bank[0].g_entry[0].word_q[0]$_DFF_P_, 16896 cells
    RISK write_network latency 7 cycles axi_rdata to the bank write pins, u_slice0 7, u_slice1 7, u_slice2 7, u_slice3 7

Figures
-------

The slice's lines come from route-11, the top's from route-14 and the flat
lines from route-11, route-12 and route-14 together::

    RISK pins slice_north_pins 422 pins
    RISK pins slice_south_pins 172 pins
    RISK pins slice_east_pins 0 pins
    RISK pins slice_west_pins 0 pins
    RISK pins slice_north_pins_per_um 3.66 pins/um
    RISK pins slice_north_pin_layer M5 layer
    RISK pins slice_north_pin_pitch_min 0.240 um
    RISK pins slice_north_pin_pitch_max 0.240 um
    RISK pins slice_M5_track_pitch 0.048 um
    RISK pins slice_north_tracks_with_a_pin 17.6 % of 2400 M5 tracks
    RISK pins hierarchy_north_pins 1688 pins four slices
    RISK pins macros 9 macros
    RISK pins macro_row_width 99.94 um of a 115.18 um die
    RISK pins macro_row_to_north_edge 13.31 um
    RISK pins macro_row_to_south_edge 38.88 um
    RISK pins macro_area_share 22.5 % of the core
    RISK pins bank_channel_width_min 5.03 um
    RISK pins bank_channel_width_max 5.03 um
    RISK pins north_band_cell_area 38.4 % of 1382.3 um2
    RISK pins south_band_cell_area 58.1 % of 4272.2 um2
    RISK pins bank0_channel_cell_area 16.1 % of 140.9 um2
    RISK pins bank1_channel_cell_area 18.8 % of 140.9 um2
    RISK pins bank2_channel_cell_area 16.1 % of 140.9 um2
    RISK pins bank3_channel_cell_area 26.1 % of 140.9 um2
    RISK pins north_band_M2_track_use 25.6 %
    RISK pins slice_M2_track_use 14.9 %
    RISK pins north_band_M3_track_use 21.6 %
    RISK pins slice_M3_track_use 25.4 %
    RISK pins north_band_M4_track_use 34.9 %
    RISK pins slice_M4_track_use 22.7 %
    RISK pins north_band_M5_track_use 6.5 %
    RISK pins slice_M5_track_use 12.6 %
    RISK pins north_band_M6_track_use 16.9 %
    RISK pins slice_M6_track_use 14.1 %
    RISK operand issue_setup +253.1 ps u_rda.hold_valid$_SDFF_PN0_/QN -> g_bank[3].g_half[1].u_ram.u_macro/raddr_in[2]
    RISK operand read_setup +385.2 ps u_shared_ram.u_macro/rdata_out[54] -> u_rda.operand_q[22]$_DFF_P_/D
    RISK operand output_setup +444.9 ps u_rdb.operand_q[59]$_DFF_P_/QN -> ex_rdb_data[59]
    RISK bank_write enable_setup +58.9 ps u_wbpipe.head_q[132]$_DFF_P_/QN -> g_bank[3].g_half[1].u_ram.u_macro/wen_in
    RISK bank_write address_setup +144.0 ps u_wbpipe.head_q[132]$_DFF_P_/QN -> g_bank[2].g_half[0].u_ram.u_macro/waddr_in[4]
    RISK bank_write data_setup +112.3 ps u_wbpipe.head_q[132]$_DFF_P_/QN -> g_bank[0].g_half[1].u_ram.u_macro/wdata_in[34]
    RISK bank_write mask_setup +85.0 ps u_wbpipe.head_q[132]$_DFF_P_/QN -> g_bank[3].g_half[1].u_ram.u_macro/wmask_in[32]
    RISK bank_write from_read_ports_setup +287.9 ps u_rda.hold_valid$_SDFF_PN0_/QN -> g_bank[0].g_half[1].u_ram.u_macro/wen_in
    RISK bank_write from_writebacks_setup +58.9 ps u_wbpipe.head_q[132]$_DFF_P_/QN -> g_bank[3].g_half[1].u_ram.u_macro/wen_in
    RISK bank_write from_queues_setup +130.4 ps u_wq.g_bank[0].head_q[6]$_SDFFE_PN0P_/QN -> g_bank[0].g_half[1].u_ram.u_macro/wen_in
    RISK operand issue_hold +73.8 ps u_rdb.hold_addr[8]$_SDFFE_PN0P_/QN -> u_shared_ram.u_macro/ren_in
    RISK operand read_hold +115.6 ps g_bank[2].g_half[1].u_ram.u_macro/rdata_out[28] -> u_rda.operand_q[92]$_DFF_P_/D
    RISK operand output_hold +65.7 ps u_rda.operand_q[85]$_DFF_P_/QN -> ex_rda_data[85]
    RISK bank_write enable_hold +35.2 ps u_wq.g_shared_entry[1].word_q[71]$_DFF_P_/QN -> u_shared_ram.u_macro/wen_in
    RISK bank_write address_hold +18.1 ps u_wq.g_shared_entry[0].word_q[68]$_DFF_P_/QN -> u_shared_ram.u_macro/waddr_in[4]
    RISK bank_write data_hold +14.1 ps u_wq.g_shared_entry[0].word_q[10]$_DFF_P_/QN -> u_shared_ram.u_macro/wdata_in[10]
    RISK bank_write mask_hold +29.3 ps u_wq.g_shared_entry[1].word_q[72]$_DFF_P_/QN -> u_shared_ram.u_macro/wmask_in[33]
    RISK bank_write from_read_ports_hold +102.8 ps u_rdb.hold_younger[0]$_SDFF_PN0_/QN -> g_bank[3].g_half[1].u_ram.u_macro/wen_in
    RISK bank_write from_writebacks_hold +59.1 ps u_wbpipe.head_q[99]$_DFF_P_/QN -> g_bank[3].g_half[1].u_ram.u_macro/wdata_in[35]
    RISK bank_write from_queues_hold +14.1 ps u_wq.g_shared_entry[0].word_q[10]$_DFF_P_/QN -> u_shared_ram.u_macro/wdata_in[10]
    RISK pins top_north_pins 1688 pins
    RISK pins top_south_pins 346 pins
    RISK pins top_east_pins 34 pins
    RISK pins top_west_pins 10 pins
    RISK pins top_north_pins_per_um 3.38 pins/um
    RISK pins top_north_pin_layer M5 layer
    RISK pins top_north_pin_pitch_min 0.240 um
    RISK pins top_north_pin_pitch_max 24.240 um
    RISK pins top_M5_track_pitch 0.048 um
    RISK pins top_north_tracks_with_a_pin 16.2 % of 10410 M5 tracks
    RISK write_network channel_u_slice0_u_slice1_width 10.10 um
    RISK write_network channel_u_slice0_u_slice1_track_use 0.0 % on M2 to M7, most on M3 at 0.2%
    RISK write_network channel_u_slice1_u_slice2_width 10.10 um
    RISK write_network channel_u_slice1_u_slice2_track_use 0.0 % on M2 to M7
    RISK write_network channel_u_slice2_u_slice3_width 10.10 um
    RISK write_network channel_u_slice2_u_slice3_track_use 0.0 % on M2 to M7
    RISK write_network channel_u_seq_slices_width 9.45 um
    RISK write_network channel_u_seq_slices_track_use 20.5 % on M2 to M7, most on M4 at 43.9%
    RISK write_network nets 2557 nets
    RISK write_network hop_u_seq_centre 5.0 um
    RISK write_network hop_centre_west 11.6 um
    RISK write_network hop_centre_east 6.8 um
    RISK write_network hop_west_u_slice0 235.6 um
    RISK write_network hop_west_u_slice1 110.3 um
    RISK write_network hop_east_u_slice2 11.8 um
    RISK write_network hop_east_u_slice3 137.1 um
    RISK write_network m7_free_tracks 5318 tracks of 7807
    RISK write_network m7_signal_length 77.7 um
    RISK write_network m7_signal_use 0.0 % of the free track length
    RISK write_network m7_write_network_length 5.2 um
    RISK write_network m7_supply_area 32.0 % of the free windows
    RISK sensor centre_distance 11.8 um from the outline's centre
    RISK sensor instances_in_keep_out 0 instances
    RISK sensor m1_m4_shapes_in_keep_out 0 shapes signal and supply
    RISK sensor M5_nets_over_keep_out 35 nets
    RISK sensor M5_nets_crossing_keep_out 6 nets clk_trunk_root_net scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]
    RISK sensor M6_nets_over_keep_out 5 nets
    RISK sensor M6_nets_crossing_keep_out 1 nets clk_trunk_root_net
    RISK sensor M7_nets_over_keep_out 2 nets
    RISK sensor M7_nets_crossing_keep_out 1 nets clknet_2_1_0_clk_regs
    RISK sensor write_network_nets_crossing_keep_out 0 nets
    RISK sensor M5_track_use_over_keep_out 2.2 %
    RISK sensor M6_track_use_over_keep_out 0.0 %
    RISK sensor M7_track_use_over_keep_out 0.3 %
    RISK sensor centre_line_M2_wires 215 wires of 2281 tracks below the slices, 57 of the write network
    RISK sensor centre_line_M4_wires 177 wires of 1833 tracks below the slices, 75 of the write network
    RISK sensor centre_line_M6_wires 49 wires of 1688 tracks below the slices, 45 of the write network
    RISK write_network centre_stage_setup +683.3 ps u_seq/u_wnout.wn_valid$_SDFF_PN0_/QN -> u_wnet.centre_valid$_SDFF_PN0_/D
    RISK write_network half_stage_setup +831.7 ps u_wnet.centre_mask[3]$_DFF_P_/QN -> u_wnet.west_mask[3]$_DFF_P_/D
    RISK write_network u_slice0_input_setup +453.4 ps u_wnet.west_data[4]$_DFF_P_/QN -> u_slice0/u_wq.in_data[4]$_DFF_P_/D
    RISK write_network u_slice1_input_setup +518.7 ps u_wnet.west_data[4]$_DFF_P_/QN -> u_slice1/u_wq.in_data[4]$_DFF_P_/D
    RISK write_network u_slice2_input_setup +662.5 ps u_wnet.east_data[96]$_DFF_P_/QN -> u_slice2/u_wq.in_data[96]$_DFF_P_/D
    RISK write_network u_slice3_input_setup +555.0 ps u_wnet.east_data[114]$_DFF_P_/QN -> u_slice3/u_wq.in_data[114]$_DFF_P_/D
    RISK write_network credit_half_stage_setup +576.8 ps u_reset.slice_stage2[0]$_DFF_P_/QN -> u_wnet.half_credit[0]$_SDFF_PN0_/D
    RISK write_network credit_centre_stage_setup +845.5 ps u_wnet.half_credit[6]$_SDFF_PN0_/QN -> u_wnet.seq_credit[6]$_SDFF_PN0_/D
    RISK write_network sequencer_credit_input_setup +551.8 ps u_wnet.seq_credit_slot[19]$_DFF_P_/QN -> u_seq/u_wnout.credit_slot[19]$_DFF_P_/D
    RISK write_network slice_input_transition_max 264.9 ps u_slice0/wn_data[105] at u_slice0/input183/A
    RISK write_network latency 7 cycles axi_rdata to the bank write pins, u_slice0 7, u_slice1 7, u_slice2 7, u_slice3 7
    RISK operand latency 3 cycles ex_rd*_addr to ex_rd*_data
    RISK write_network centre_stage_hold +22.3 ps u_seq/u_wnout.wn_data_high[34]$_DFF_P_/QN -> u_wnet.centre_data[98]$_DFF_P_/D
    RISK write_network half_stage_hold +12.8 ps u_wnet.centre_data[96]$_DFF_P_/QN -> u_wnet.east_data[96]$_DFF_P_/D
    RISK write_network u_slice0_input_hold +112.2 ps u_wnet.west_mask[3]$_DFF_P_/QN -> u_slice0/u_wq.in_mask[3]$_DFF_P_/D
    RISK write_network u_slice1_input_hold +50.9 ps u_wnet.west_mask[3]$_DFF_P_/QN -> u_slice1/u_wq.in_mask[3]$_DFF_P_/D
    RISK write_network u_slice2_input_hold +20.3 ps u_wnet.east_data[42]$_DFF_P_/QN -> u_slice2/u_wq.in_data[42]$_DFF_P_/D
    RISK write_network u_slice3_input_hold +67.6 ps u_wnet.east_addr[0]$_DFF_P_/QN -> u_slice3/u_wq.in_addr[0]$_DFF_P_/D
    RISK write_network credit_half_stage_hold +20.1 ps u_slice3/u_wq.credit_slot_q[4]$_SDFFE_PN0P_/QN -> u_wnet.half_credit_slot[34]$_DFF_P_/D
    RISK write_network credit_centre_stage_hold +11.9 ps u_wnet.half_credit[1]$_SDFF_PN0_/QN -> u_wnet.seq_credit[1]$_SDFF_PN0_/D
    RISK write_network sequencer_credit_input_hold +64.8 ps u_wnet.seq_credit[15]$_SDFF_PN0_/QN -> u_seq/u_wnout.credit[15]$_SDFF_PN0_/D

The worst setup into the half credit stage starts at the top's reset stage
(u_reset.slice_stage2[0]), because each slice gates its credit outputs with
``rst_n``.

Inputs that fail
----------------

With a results folder that holds nothing, each kind of session fails on it::

    FAIL missing input .../none/6_final.odb
    FAIL risk figures pds_top: 0 figures, 1 not measured
    FAIL missing input .../none/6_final.v
    FAIL missing input .../none/6_final.spef
    FAIL risk figures flat ff: 0 figures, 2 not measured

A slice session given the sequencer's database stops in the slice's SDC, and
make reports ``FAIL risk figures pds_slice-ff: no figures``. An unknown level
or corner fails with its own line.

Not measured
------------

- The typical corner and the shift mode.
- Congestion near the north edge during global routing. Route-8's global route
  ended without overflow, and its report gives no figure by region.
- The slice's operand and bank-write paths in the flat run. They are read from
  the slice alone with its hand-off SPEF.
- Figures on SRAM pins rest on the typical-only SRAM views and are estimates.

Release 1.2
-----------

Release 1.2's release run (the run record "Hand-off views: the release run")
ran ``make risk-figures`` inside ``make checks`` on the slice of route-18, the
sequencer of route-19 and the top of route-23. The partitions are release
1.1's layouts, which had not been measured here, so the slice's figures move
against route-11 too. Every session passed with its full count of figures (44,
10, 47, 12 and 9), and the flat check inside the flat sessions gives the same
verdict as make flat-timing on these layouts::

    FLAT func slow: setup 20.1 ps TNS 0.0 ps 0 failing, hold 14.2 ps TNS 0.0 ps 0 failing, 0 unannotated: PASS
    FLAT func fast: setup 266.8 ps TNS 0.0 ps 0 failing, hold 4.2 ps TNS 0.0 ps 0 failing, 0 unannotated: PASS
    RISK bank_write enable_setup +52.3 ps u_wbpipe.valid_q[1]$_SDFF_PN0_/QN -> g_bank[0].g_half[0].u_ram.u_macro/wen_in
    RISK sensor M5_nets_crossing_keep_out 9 nets clk_trunk_root_net net3592 net3634 net3851 scan_in[10] scan_in[11]

The pin counts and pitches, the macro row, the channel widths at both levels,
the M7 tracks and supply straps, the sensor's place with nothing below M5 in
its keep-out, and both latencies (7 and 3 cycles) are unchanged. These moved
most:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0, route-11 to route-14
     - release 1.2, route-18 to route-23
   * - bank write, enable setup (the least setup measured)
     - +58.9 ps
     - +52.3 ps, from u_wbpipe.valid_q[1]
   * - bank write, address / mask setup
     - +144.0 / +85.0 ps
     - +66.8 / +146.9 ps
   * - bank write from the queue heads / read ports, setup
     - +130.4 / +287.9 ps
     - +66.8 / +213.4 ps
   * - operand request to the read pins, setup
     - +253.1 ps
     - +287.6 ps
   * - centre credit stage into the sequencer, setup
     - +551.8 ps
     - +473.4 ps
   * - sequencer to centre stage / credits into the half credit stage, hold
     - +22.3 / +20.1 ps
     - +42.6 / +50.0 ps
   * - least write-network hold
     - +11.9 ps, half to centre credit stage
     - +13.8 ps, centre to east half stage
   * - cell area in the slice's north band
     - 38.4%
     - 43.3%
   * - M7 signal wire, of it the write network's
     - 77.7 um, 5.2 um
     - 3.9 um, 0.0 um
   * - nets crossing the sensor keep-out, M5 / M6 / M7
     - 6 / 1 / 1
     - 9 / 2 / 0

The worst setup into the half credit stage now starts at a slice's credit
register (u_slice0/u_wq.credit_q[1]), not at u_reset.slice_stage2[0].

Besides what the section "Not measured" lists, release 1.2 did not measure
the global route of route-18 or the slice's worst path of all, so the plan
still gives route-11 and signoff-12 for these. The M5 crossing line names six of
its nine nets, since the script lists no more than six.
