=============================
Kersantite-SFT floorplan note
=============================

This note gives the latency path of every lane and bank, as the requirements ask
of the floorplan. Its figures are those of the routed partition E6T, the routed top
T14H, and the note's own flat sessions on their sign-off extractions (S11, S18), in
the frame of flat timing X7; runs/runs.rst, sections 23 and 29, records those runs.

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
on the final netlists of both levels (sign-off's bench and gatesim checks, S11 and
S18).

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
flat sessions on S11 and S18, make floorplan-note).

.. table::

   ======  =======================  ==========  ==========  ===========  =========
   Leg     Path                     Setup, SS   Hold, FF    Longest      Shortest
                                                            wire (um)    wire (um)
   ======  =======================  ==========  ==========  ===========  =========
   0-1     lane request to          +65.1       +111.2      396.0        89.4
           crossbar forward
   1-2     crossbar to bank         +156.5      +51.3       289.2        94.4
           request
   2-3     bank request to SRAM     +262.1      +12.1       112.4        112.4
   3-4     SRAM to bank read data   +433.8      +204.4      82.3         82.3
   4-5     bank read data to        +59.2       +96.6       382.6        85.4
           crossbar return
   5-6     crossbar return to       +118.4      +52.7       274.5        97.3
           lane read data
   ======  =======================  ==========  ==========  ===========  =========

Every leg meets at both corners. The least setup margin is the return leg 4-5 from
bank 0 (u_part0, the west end of the upper row) to lane 1, +59.2 ps at SS, through
the return select at the spine centre. The least hold margin, +12.1 ps at FF, lies
inside each partition, from the bank request register to the SRAM's inputs, where
the tree stage's hold buffers stand; it is the same path in every bank.

4 The farthest pair
===================

Lane 3 (u_part3, the east end of the upper row) and bank 4 (u_part4, the west end
of the lower row) are the farthest pair, with 1,373 um of leg wire against 655 um
for the nearest (lane 5 and bank 2). Their legs run as follows (coordinates in um).

.. table::

   ======  ==================================  ======  =======  ==========  ========
   Leg     From, to                            Wire    Setup,   Hold, FF    Top wire
                                               (um)    SS (ps)  (ps)        by layer
   ======  ==================================  ======  =======  ==========  ========
   0-1     u_part3 port band (446.8, 275.2)    311.7   +116.9   +215.8      M2 217,
           to the crossbar (227.6, 209.9)                                   M3 43,
                                                                            M4 7,
                                                                            M5 53
   1-2     crossbar to u_part4's port band     289.2   +156.5   +151.3      M2 20,
           (47.4, 190.9)                                                    M3 47,
                                                                            M4 109,
                                                                            M5 18,
                                                                            M6 80
   2-3     bank request to u_grid0|1           112.4   +262.1   +12.1       inside
           (20.2, 139.0)                                                    u_part4
   3-4     SRAM to bank read data (37.6,       82.3    +433.8   +204.4      inside
           192.3)                                                           u_part4
   4-5     u_part4 port band to the return     303.2   +117.4   +200.3      M2 32,
           select (265.3, 254.1)                                            M3 49,
                                                                            M4 148,
                                                                            M5 14,
                                                                            M6 12
   5-6     crossbar to u_part3's port band     274.5   +169.4   +147.7      M2 75,
           (437.3, 276.2)                                                   M3 51,
                                                                            M4 94,
                                                                            M5 11
   ======  ==================================  ======  =======  ==========  ========

Each crossbar leg runs along the spine between the partition's port edge and the
select registers at the spine centre. Over all 160 distinct legs, the top's routed
wire lies 29.8% on M2, 24.4% on M3, 28.0% on M4, 10.6% on M5, 5.3% on M6 and 1.9%
on M7, and none above M7. The router kept the spine's buses mostly on M2 to M4
inside the spine, and reached M6 and M7 for the legs that cross the outer columns.
The farthest pair keeps at least +116.9 ps of setup at SS and +12.1 ps of hold at
FF, the latter inside the partition; its crossbar legs keep +147.7 ps of hold or
more.

5 Picture
=========

.. image:: ../runs/sft_top_routed.png

The routed top (T13F, with E6T merged; make routed-pictures; T14H differs from it
only by ECO cells): the
eight partitions with their SRAM columns and port bands facing the spine, the spine
across the die's middle with the crossbar at its centre, and the top's M6 bands
over the partitions.
