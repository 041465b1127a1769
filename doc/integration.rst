================================
Nulling engine integration notes
================================

1. Block
========

The nulling engine (``nulling_engine``) is delivered as a hard block for the
ASAP7 kit, one instance for each polarization. It has one clock, one reset and
no inner supply domain. The outline is a 3:1 rectangle with the short edges
west and east. It is fixed at RTL freeze from the synthesized area, and the
first estimate is a core of 408 um by 136 um, with a margin of 2.16 um on every
side. The hand-off LEF gives the final size.

The block routes its signals on M1 to M7 and its power grid on M8 and M9. The
LEF obstructs every routing layer over the block outside its pins, so the chip
routes around it.

The table below gives what each edge faces on the chip.

====== ===================================== ================================
Edge   Ports                                 Neighbour on the chip
====== ===================================== ================================
West   Pilot port, clock and reset           Donor-receiver FFT (abutted),
                                             clock generator at the south end
East   Weight port                           Precoder, across a channel
South  Configuration link, beam strobe       Configuration sender, beam switch
North  Scan                                  Scan access
====== ===================================== ================================

2. Pins
=======

2.1 Pin order
-------------

Each group below stands together on its edge, in the order listed. West and
east pins are on M4, north and south pins on M5. The hand-off LEF gives every
pin's position.

========= ============================= =====================================================
Edge      Span                          Pins in order
========= ============================= =====================================================
West      2.5 to 4.0 um from the south  ``clk``, ``rst_n``
          end
West      6 um from the south end to    ``pilot_valid``, ``pilot_subband[0]`` to ``[4]``,
          2 um from the north end       ``pilot_data[0]`` to ``[255]``
East      Between the two history macro ``weight_valid``, ``weight_beam[0]`` to ``[2]``,
          rows (the spine)              ``weight_subband[0]`` to ``[4]``, ``weight_data[0]``
                                        to ``[223]``
South     x 0.46 to 0.54 of the core    ``cfg_in_valid``, ``cfg_in_ready``, ``cfg_in_data[0]``
          length                        to ``[31]``, ``cfg_out_valid``, ``cfg_out_ready``,
                                        ``cfg_out_data[0]`` to ``[31]``
South     Below the history channel     ``beam_strobe``, ``beam_index[0]`` to ``[2]``
          (east end)
North     Above the k-th eighth of the  ``scan_in[k]``, ``scan_out[k]`` for k = 0 to 7
          block
North     x 0.45 to 0.55                ``scan_en``
========= ============================= =====================================================

The meaning, width and timing of every port are given in the Nulling engine
interface datasheet, section 2. The pilot and weight ports have no ready
signal. The precoder must take a word in every cycle in which
``weight_valid`` is high.

2.2 Port timing
---------------

Every port is registered right at the block edge. The budgets below are the
external delays the chip may use, counted from the mean clock arrival at the
block's registers and not from the clock pin. The port registers lie within
30 ps of that mean. The block is signed off with the drivers and loads listed.

================================ ====== ============ ============= ========================= =======
Ports                            Mode   Input delay  Output delay  Driver                    Load
================================ ====== ============ ============= ========================= =======
``pilot_*``                      func   0 to 364 ps                ``BUFx4_ASAP7_75t_R``     4 fF
``weight_*``                     func                0 to 455 ps                             10 fF
``cfg_*``                        func   0 to 409 ps  0 to 409 ps   ``BUFx4_ASAP7_75t_R``     4 fF
``beam_*``                       func   0 to 409 ps                ``BUFx4_ASAP7_75t_R``     4 fF
``scan_*``                       shift  0 to 4 ns    0 to 4 ns     ``BUFx4_ASAP7_75t_R``     4 fF
================================ ====== ============ ============= ========================= =======

The lower figure of each range is the least external delay that the hold
check allows. An input may therefore change right at the clock edge.

3. Clock and reset
==================

``clk`` is the only clock: 909 ps (1.1 GHz) in mode ``func`` and 10 ns in mode
``shift``, with 30 ps setup and 8 ps hold uncertainty. The tree is rooted at the
pin. Its insertion delay is at most 350 ps at the slow corner (estimate about
330 ps) and its skew at most 80 ps. The chip's clock tree to the FFT and the
precoder must match this insertion, because the port budgets of section 2.2
count from the clock at the block's registers.

``rst_n`` is asserted low and may fall and rise at any time. It passes a
two-flop synchronizer inside the block, so ``clk`` must run while it is low,
and it must stay low for at least three clock edges. The ports return to work a
few edges after the release, as the interface datasheet, section 3.1, gives
edge by edge. A configuration packet in progress is discarded, and the sender
starts again with a new packet. SRAM contents survive a reset.

4. Power
========

The supply pins ``VDD`` and ``VSS`` are the M9 straps of the block's grid, at a
pitch of 43.2 um in the present grid settings. The chip's grid connects to
them from above. The figures below are estimates (section 10 of the Nulling
engine specification gives their basis).

========================================== =====================
Item                                       Value
========================================== =====================
Supply                                     0.7 V typical, 0.63 V at the slow corner
Power, SRAMs (specification's estimate)    40.8 mW
Power, logic and clock                     40 to 60 mW
Current per rail at 0.7 V                  116 to 144 mA
Power density                              1.5 to 1.8 W/mm2
Static IR drop inside the block            at most 3% (21 mV), plan under 2%
========================================== =====================

The block's 3% is counted from its own M9 pins down to the cells. The drop in
the chip's grid from the bumps to those pins adds to it, so the chip's budget
must leave the block its 3%.

5. Modes and scan
=================

In mode ``func`` the chip holds ``scan_en`` at 0. In mode ``shift`` it holds
``scan_en`` at 1 and shifts at 100 MHz through eight chains, ``scan_in[k]`` to
``scan_out[k]``, whose lengths differ by at most one flop. ``scan_en`` also
enables every clock gate of the block, so the chains shift with all clocks
running. The chains are stitched in the layout. In the RTL ``scan_out`` is tied
low, and a chip simulation on the RTL sees zeros there.

6. Hand-off views
=================

The views of the routed block are built by ``make views`` from the final
database and are collected in ``build/views/``. The LEF abstract and the
Liberty views are written from the database, and the other files are copies of
the final results and of the constraints. The files are listed below.

=========== ================================================ ==========================================
View        Contents                                         File
=========== ================================================ ==========================================
GDS         Layout merged with the kit's cells               ``nulling_engine.gds``
LEF         Outline, signal pins, M9 supply pins, and        ``nulling_engine.lef``
            obstructions on every layer in use
Liberty     Timing model at the slow, typical and fast       ``nulling_engine_slow.lib``,
            corners, mode ``func``                           ``nulling_engine_typical.lib``,
                                                             ``nulling_engine_fast.lib``
Netlist     Routed netlist with the scan chains              ``nulling_engine.v``
SPEF        Extracted parasitics of the routed block         ``nulling_engine.spef``
SDC         Constraints of modes ``func`` and ``shift``      ``nulling_engine_func.sdc``,
                                                             ``nulling_engine_shift.sdc``
SDC         Mode ``func`` without ``set_driving_cell``, as   ``nulling_engine_func_model.sdc``
            read for the Liberty views
=========== ================================================ ==========================================

Each Liberty view is written in a session that loads only its own corner, with
the SPEF read back and the clock propagated. The arcs therefore include the
clock tree of the block. The models are written from the constraints without
the port driving cells, so that no driver delay enters their arcs.

Note that the derates of mode ``func`` enter the setup and hold checks and the
minimum period of the models, but not their clock to output arcs or clock tree
delays. At the fast corner the hold at ``pilot_data[0]`` reads 115.0 ps with the
derates and 101.3 ps without them. A chip that derates the block's checks again
counts them twice.

The SDC files source the sign-off helper ``/opt/signoff/sdc.tcl`` for the port
budgets, which must be present wherever they are read.

The figures below were read from the views of run R2 (``make views``, then
OpenSTA on each Liberty view with 20 ps input slew and 4 fF output load). The outline is 423.954 um by 144.180 um (61,126 um2) at
every corner.

============================================ ========== ========== ==========
Figure                                       Slow       Typical    Fast
============================================ ========== ========== ==========
Signal pins                                  586        586        586
Minimum period of ``clk`` (ps)               893.9      643.0      511.9
Clock tree insertion, late, 0 ps slew (ps)   291.7      229.9      196.9
``clk`` to ``weight_valid``, late (ps)       406.7      308.0      254.7
``clk`` to ``weight_valid``, early (ps)      382.7      292.4      242.5
Hold at ``pilot_data[0]`` (ps)               113.9      111.8      115.0
============================================ ========== ========== ==========

The input hold values are positive because the arcs are referred to the
``clk`` pin, ahead of the clock tree of the block. A chip that clocks the
block must hold its inputs for that time after the edge at the pin.

