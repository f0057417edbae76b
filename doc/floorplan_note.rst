=============================
Kersantite-SFT floorplan note
=============================

This note gives the latency path of every lane and bank, as the requirements ask
of the floorplan. Its figures are those of the clean-checkout make signoff at
09ae19e, release 1.0: the routed partition (the same as E6T), the routed top T18,
and the note's own flat sessions on their sign-off extractions (S23, S24), in the
frame of flat timing X10; runs/runs.rst, section 34, records those runs.

1 The round trip
================

A lane reaches a bank through six register stages, each one cycle of core_clk
(specification, round trip):

.. table::

   ====  ==================================  =====================================
   Edge  Register                            Instance
   ====  ==================================  =====================================
   0     lane request                        u_partL/lane_req_*, port band
   1     crossbar forward, after 8:1 select  u_xbar/bank_req_* of bank B, spine
   2     bank request                        u_partB/bank_req_*_q, port band
   3     SRAM read, address captured         u_partB/u_bank/u_grid0|1/u_macro
   4     bank read data                      u_partB/u_bank/rsp_data, port band
   5     crossbar return, after 8:1 select   u_xbar/lane_rsp_data of lane L, spine
   6     lane read data                      u_partL/lane_rsp_data_q, port band
   ====  ==================================  =====================================

The latency is the same for every bank because no stage depends on the distance:
each leg ends in a register, every leg closes within one cycle for all 64 pairs, and
the crossbar neither arbitrates nor stalls, since the schedule gives each lane one
bank in each slot. Read data therefore returns six cycles after the request leaves
the lane, on every pair; the bench measures 6 cycles to every bank on the RTL and
on the final netlists of both levels (sign-off's bench and gatesim checks, S23 and
S24).

2 The table
===========

doc/floorplan_note/round_trip.csv holds, for each of the 64 lane and bank pairs and
each of its six legs, the registers at both ends with their placed coordinates in
the die (the mean of the register group's cell centres, a partition's registers
taken through its placement and orientation), the wire of the leg's worst setup
path at SS, and the worst setup and hold slack of the leg at SS and FF in flat
timing, mode func. doc/floorplan_note/leg_layers.csv gives each leg's top-level
routed wire by metal layer. Both files are written by make floorplan-note
(scripts/floorplan_note.tcl and scripts/leg_layers.py) from the final databases
and flat timing, and are committed as generated; they are not edited by hand.

The wire of a leg is the Manhattan distance from each driving pin to the next pin
of the path, a lower bound of the routed wire. The layer figures count the whole
routed length of every top-level net on the path, branches to other loads included,
so they are an upper bound of what the path uses on each layer, and they leave out
the nets inside the partitions and the vias.

3 Margins
=========

The worst slack of each leg over all 64 pairs is listed below, in ps (the note's own
flat sessions on S23 and S24, make floorplan-note).

.. table::

   ======  =======================  ==========  ==========  ===========  =========
   Leg     Path                     Setup, SS   Hold, FF    Longest      Shortest
                                                            wire (um)    wire (um)
   ======  =======================  ==========  ==========  ===========  =========
   0-1     lane request to          +30.5       +89.7       400.0        94.7
           crossbar forward
   1-2     crossbar to bank         +148.2      +55.5       302.7        103.5
           request
   2-3     bank request to SRAM     +262.1      +12.1       112.4        112.4
   3-4     SRAM to bank read data   +433.8      +204.4      82.3         82.3
   4-5     bank read data to        +30.5       +88.9       413.3        63.2
           crossbar return
   5-6     crossbar return to       +115.2      +71.9       270.6        97.9
           lane read data
   ======  =======================  ==========  ==========  ===========  =========

Every leg meets at both corners. The least setup margin, +30.5 ps at SS, falls on
two legs: the return leg 4-5 from bank 4 (u_part4, the west end of the lower row)
to lane 1, and the request leg 0-1 from lane 7 (u_part7, the east end of the lower
row) to bank 6, each through a select at the spine centre (+59.2 and +65.1 ps on
T14H). The least hold margin, +12.1 ps at FF, lies inside each partition, from the
bank request register to the SRAM's inputs, where the tree stage's hold buffers
stand; it is the same path in every bank. The crossbar legs keep +55.5 ps of hold
or more.

4 The farthest pair
===================

Lane 3 (u_part3, the east end of the upper row) and bank 0 (u_part0, the west end
of the upper row) are the farthest pair, with 1,448 um of leg wire against 667 um
for the nearest (lane 5 and bank 2). Their legs run as follows (coordinates in um).

.. table::

   ======  ==================================  ======  =======  ==========  ========
   Leg     From, to                            Wire    Setup,   Hold, FF    Top wire
                                               (um)    SS (ps)  (ps)        by layer
   ======  ==================================  ======  =======  ==========  ========
   0-1     u_part3 port band (446.8, 275.2)    290.8   +103.0   +200.8      M2 189,
           to the crossbar (223.8, 254.9)                                   M3 70,
                                                                            M4 52,
                                                                            M5 6
   1-2     crossbar to u_part0's port band     302.7   +191.8   +126.0      M2 53,
           (47.4, 276.7)                                                    M3 108,
                                                                            M4 122
   2-3     bank request to u_grid0|1           112.4   +262.1   +12.1       inside
           (20.2, 328.6)                                                    u_part0
   3-4     SRAM to bank read data (37.6,       82.3    +433.8   +204.4      inside
           275.4)                                                           u_part0
   4-5     u_part0 port band to the return     389.5   +65.8    +213.7      M2 87,
           select (267.0, 253.2)                                            M3 45,
                                                                            M4 110,
                                                                            M5 23,
                                                                            M6 24
   5-6     crossbar to u_part3's port band     270.6   +209.1   +142.7      M2 176,
           (437.3, 276.2)                                                   M3 27
   ======  ==================================  ======  =======  ==========  ========

Each crossbar leg runs along the spine between the partition's port edge and the
select registers at the spine centre. Over all 160 distinct legs, the top's routed
wire lies 29.0% on M2, 22.6% on M3, 26.3% on M4, 14.0% on M5, 7.3% on M6 and 0.9%
on M7, and none above M7. The router kept the spine's buses mostly on M2 to M4
inside the spine, and reached M5 to M7 for the legs that cross the outer columns.
The farthest pair keeps at least +65.8 ps of setup at SS and +12.1 ps of hold at
FF, the latter inside the partition; its crossbar legs keep +126.0 ps of hold or
more.

5 Picture
=========

.. image:: ../runs/sft_top_routed.png

The routed top (T18, the databases of S24, with the partition merged; make
routed-pictures): the
eight partitions with their SRAM columns and port bands facing the spine, the spine
across the die's middle with the crossbar at its centre, and the top's M6 bands
over the partitions.
