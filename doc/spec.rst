==========================================
Kersantite-SFT sidelink frequency tracker
==========================================

1 Design
========

Kersantite-SFT tracks up to eight sidelink sources whose S-SSB sync blocks overlap
in one received grid. The grid has 132 subcarriers, 13 symbols and two antennas,
which is 1,716 resource elements (RE). Each source is served by one lane. In every
iteration a lane adds its own previous contribution back to the shared residual grid,
correlates what remains with its known symbols to estimate its channel, subtracts the
signal regenerated from that estimate, and measures its frequency offset from the
phase step between the repeated sync symbols. A grid takes one to four iterations.

The block is built as eight identical hardened partitions (``sft_part``, instances
``u_part0`` to ``u_part7``) around a top level (``sft_top``). A partition holds one
lane and one grid bank with four SRAMs. The top holds the 8x8 lane-to-bank crossbar,
iteration control, grid ingest, source load, the report and residual streams and the
AXI4-Lite registers. A partition learns its index from tie-off inputs.

The sizing parameter is ``CMULS_PER_LANE``, the number of complex multipliers in a
lane. It is a package constant that no instance overrides. The slot length follows
from it as shown below.

.. table::

   =================  ===========  ====================  ======================
   CMULS_PER_LANE     Slot cycles  Single iteration      Bound
   =================  ===========  ====================  ======================
   4                  2            3,488 cycles          3,600 cycles
   3                  3            5,232 cycles          5,400 cycles
   =================  ===========  ====================  ======================

The value is set after the first synthesis, to bring the partition nearest its
planned size (section 10).

2 Grid, banks and schedule
==========================

2.1 Grid layout
---------------

RE (k, l), with subcarrier k from 0 to 131 and symbol l from 0 to 12, has the linear
index n = 13k + l. It is stored in bank n mod 8 at word n div 8. Banks 0 to 3 hold
215 REs and banks 4 to 7 hold 214. The index space is padded to 1,720 = 8 x 215, and
indices 1,716 to 1,719 (word 214 of banks 4 to 7) are idle.

Every RE word, in the grid, the residual and the channel store, has the layout below.
Each field is a 16-bit two's complement number.

.. table::

   ======  =================
   Bits    Field
   ======  =================
   15:0    antenna 0, I
   31:16   antenna 0, Q
   47:32   antenna 1, I
   63:48   antenna 1, Q
   ======  =================

2.2 Rotation
------------

Slots are numbered from the start of each iteration. In slot t, lane i handles index
n = (t + 221i) mod 1,720 and is connected to bank (t + 5i) mod 8, which is the bank of
that index. Lane i therefore starts each iteration at subcarrier 17i, symbol 0, and
steps through its subcarriers one symbol per slot, wrapping from subcarrier 131 to
subcarrier 0. A slot whose index is 1,716 or above is idle for that lane.

Each lane issues one 82-bit request per slot: read enable, read address (8 bits),
write enable, write address (8 bits) and write data (64 bits). The bank performs the
read in the first cycle of the slot and the write in the second. A lane writes an RE
back 24 slots after it read it. Since 24 is a multiple of 8, the write reaches the
same bank as the read.

Lanes visit one RE 221 slots apart, or 173 across the wrap, so every read of an RE
comes at least 149 slots after the previous lane's write of it. The crossbar has no
arbitration and no address comparison. The order in which lanes visit subcarrier k
is the order of (13k - 221i) mod 1,720 over the lanes i. Section 3 defines the results
by that order.

2.3 Round trip
--------------

The lane-to-bank round trip passes six register stages for every bank, so read data
returns exactly six cycles after the request leaves the lane.

.. table::

   ====  ===================================  ===========================
   Edge  Register                             Location
   ====  ===================================  ===========================
   0     lane request                         partition, port register band
   1     crossbar forward, after 8:1 select   top, spine centre
   2     bank request                         partition, port register band
   3     SRAM read, address captured          partition
   4     bank read data                       partition, port register band
   5     crossbar return, after 8:1 select    top, spine centre
   6     lane read data                       partition, port register band
   ====  ===================================  ===========================

With two-cycle slots the data of slot t arrives in the first cycle of slot t + 3.

2.4 Iterations and grids
------------------------

An iteration has 1,720 request slots followed by a gap of 40 slots, so the iteration
period is 1,760 slots. The gap covers the frequency update of section 3.5. The last
write of an iteration is issued in slot 1,743, so a single iteration ends 1,744 slots
after its start. A grid of I iterations lasts 1,760 (I - 1) + 1,744 slots.

.. table::

   ==========  ================  ================  =================
   Iterations  Slots             Cycles (2-cycle)  Cycles (3-cycle)
   ==========  ================  ================  =================
   1           1,744             3,488             5,232
   2           3,504             7,008             10,512
   4           7,024             14,048            21,072
   ==========  ================  ================  =================

A grid starts only when all of the following hold: a full macro holds its REs, a
complete source frame is waiting, the previous grid's last write has been performed,
the previous report has been sent in full, CONFIG.enable is set, the register domain
is out of reset, and the free-running slot count is a multiple of 8. The
configuration and the waiting source frame are bound to the grid at that moment.

3 Lane arithmetic
=================

3.1 Notation
------------

All numbers are two's complement integers. ``x >> s`` is an arithmetic shift right,
which rounds toward minus infinity. ``satW(x)`` clamps x to the range of a W-bit
signed number, and ``sat15`` to -16,384 to 16,383. Complex operations act on I and Q
alike. ``conj(x)`` negates Q. The complex product with scaling is

    cmul(u, v) = ((u.I v.I - u.Q v.Q) >> 14, (u.I v.Q + u.Q v.I) >> 14)

computed exactly before the shift. Accumulators never overflow with the widths given
in section 3.7, so the order of additions does not change any result.

3.2 Known symbols
-----------------

For each RE the lane knows either nothing of its own source (g = 0) or a phase
offset theta0 in units of 1/65,536 of a turn.

.. table::

   =========  ===============  ===================  ===============================
   Symbols    Subcarriers      Content              theta0
   =========  ===============  ===================  ===============================
   0, 5..12   0..131           PSBCH and its DMRS   QPSK from the source frame
   1, 2       2..128           S-PSS d(k - 2)       0 for d = +1, 32,768 for d = -1
   3, 4       2..128           S-SSS d(k - 2)       0 for d = +1, 32,768 for d = -1
   1..4       0, 1, 129..131   none                 g = 0
   =========  ===============  ===================  ===============================

A QPSK pair (b0, b1) stands for ((1 - 2 b0) + j (1 - 2 b1)) / sqrt(2), as in
3GPP TS 38.211, section 5.1.3, and gives theta0 = 8,192, 24,576, 40,960 and 57,344 for
(0, 0), (1, 0), (1, 1) and (0, 1).

The sync sequences are those of 3GPP TS 38.211, section 8.4.2, for the source ID
N = N_ID1 + 336 N_ID2. The lane takes N_ID1 = ID mod 336 and N_ID2 = (ID div 336)
mod 2 from the 10-bit ID field, so IDs above 671 give defined but non-standard
sequences.

- S-PSS: d(n) = 1 - 2 x(m), m = (n + 22 + 43 N_ID2) mod 127, x(i + 7) = (x(i + 4) +
  x(i)) mod 2, with x(6) to x(0) = 1 1 1 0 1 1 0.
- S-SSS: d(n) = (1 - 2 x0((n + m0) mod 127)) (1 - 2 x1((n + m1) mod 127)), m0 = 15
  (N_ID1 div 112) + 5 N_ID2, m1 = N_ID1 mod 112, x0(i + 7) = (x0(i + 4) + x0(i)) mod 2,
  x1(i + 7) = (x1(i + 1) + x1(i)) mod 2, with x0(6) to x0(0) and x1(6) to x1(0) both
  0 0 0 0 0 0 1.

The number of known symbols of subcarrier k is N_k = 13 for k from 2 to 128 and 9
otherwise.

3.3 Phase ramp and rotation
---------------------------

The lane holds a frequency step phi, a 16-bit signed number in units of 1/65,536 of a
turn per symbol, and phi_prev, the step of its previous iteration. Both are zero when
a grid starts. The known symbol of RE (k, l) at step phi is

    g = rot((theta0 + phi (l - 6)) mod 65,536)

so the ramp is referenced to the middle symbol. The previous iteration's symbol
g_prev uses phi_prev in place of phi.

``rot(theta)`` is a CORDIC rotation. With q = theta >> 14 and z = theta mod 16,384,
start from x = 9,949, y = 0 and, for i = 0 to 13, with s = +1 if z >= 0 and -1
otherwise:

    x' = x - s (y >> i),  y' = y + s (x >> i),  z' = z - s a_i

The table a_i is 8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1. The
result is (x, y) for q = 0, (-y, x) for q = 1, (-x, -y) for q = 2 and (y, -x) for
q = 3. Its magnitude is about 16,384.

3.4 Per subcarrier
------------------

For subcarrier k, antenna a, and each symbol l in order, with R the residual word read
from the bank and A the lane's stored estimate of (k, a):

    p = cmul(A, g_prev), or 0 in the first iteration of a grid
    e = sat18(R + p)
    Z = cmul(e, conj(g))
    C = sum of Z over the 13 symbols

After the 13th symbol:

    H = sat16(cmul(sat18(C >> 4), (r_k, 0)))

with r_k = 20,165 where N_k = 13 and 29,127 where N_k = 9, so that H is C / N_k. H is
written over A. Each RE of the subcarrier is then written back as

    R' = sat16(e - cmul(H, g))

The channel power of the iteration is P = sum over k and a of (H.I^2 + H.Q^2) >> 10.

3.5 Frequency update
--------------------

With Z_1 to Z_4 the correlation products of the sync symbols of subcarrier k and
antenna a, and

    wA = sat15((Z_3 + Z_4) >> 4),  wB = sat15((Z_1 + Z_2) >> 4)

each lane sums over subcarriers and antennas, with full products and no scaling,

    S_1 += (sat18(Z_1) conj(wA)) >> 10,   S_2 += (sat18(Z_2) conj(wA)) >> 10
    S_3 += (sat18(Z_3) conj(wB)) >> 10,   S_4 += (sat18(Z_4) conj(wB)) >> 10

Weighting each sync symbol by the other pair avoids the null that a weight of conj(H)
has at a step of a thirteenth of a turn. At the end of the iteration, with m the
largest magnitude among the eight components of S_1 to S_4 and s = max(0, bitlen(m) -
14):

    S'_l = S_l >> s
    V = S'_2 conj(S'_1) + S'_4 conj(S'_3)

computed exactly. The angle of V is taken by CORDIC vectoring. V = 0 gives angle 0.
Otherwise, with m2 the larger of |V.I| and |V.Q| and s2 = max(0, bitlen(m2) - 14),
x = V.I >> s2, y = V.Q >> s2 and z = 0. If x < 0, x and y are negated and z = 32,768.
Then for i = 0 to 13, with s = +1 if y >= 0 and -1 otherwise:

    x' = x + s (y >> i),  y' = y - s (x >> i),  z' = z + s a_i

The angle is z mod 65,536. The new step is phi_prev = phi, then
phi = (phi + angle) mod 65,536. It applies from the next iteration, and the report
gives the step after the last iteration. The measured angle is the step left after
the ramp is removed, so it is added to phi, never put in its place.

3.6 Inactive lanes
------------------

A lane whose source is not active in the bound frame takes p = 0 and H = 0, so it
writes every RE back unchanged. Its S sums, angle, phi and P stay zero.

3.7 Widths
----------

The widths below hold every value of section 3 without overflow.

.. table::

   ===========  ======  ==========================================
   Value        Bits    Note
   ===========  ======  ==========================================
   g, A, H, R   16      per component
   p            18
   e            18      saturated
   Z            20
   C            24      13 products
   wA, wB       15      saturated
   S_l          32      264 terms of 23 bits
   V            34
   P            32      unsigned, 264 terms of 22 bits
   phi          16      wraps
   ===========  ======  ==========================================

4 Lane
======

The lane processes one subcarrier in 13 slots. Its CMULS_PER_LANE complex multipliers
are shared by the jobs of each slot: two add-back products, two correlations and two
regenerations (one per antenna), and, spread over the subcarrier, eight frequency
products, two normalizations and two power products. That is 90 products per
subcarrier against 104 multiplier cycles with four multipliers and 117 with three.

Read data of a slot returns three slots later. The estimate of a subcarrier is known
within nine slots of its last read, and each RE is regenerated and written back 24
slots after its read. The lane holds the 24 REs in flight, with e for both antennas
and g, in a write-back buffer that shifts once a slot.

The symbol store holds two sets, one bound to the grid in process and one spare for
loading. The lane reads it only in the first cycle of a slot.

The round-trip meter of a lane works in the first iteration of each grid. When it is
idle and the lane issues a read, it records the bank and address and counts cycles
until the lane read data register holds a word whose bits 10:0 equal {bank, address}.
It keeps the longest count and a mask of the banks measured, until a meter clear. It
drops a measurement after 15 cycles. It is meant for a probe grid in which bits 10:0
of each RE word hold its bank and word address.

5 Memories
==========

Each partition holds four SRAMs, each behind a project wrapper. The project's own
simulation models overwrite the addressed word on a write. The platform's
fakeram_256x64 model ORs the new word into the old one, and fakeram7_128x64 ships only
a stub.

.. table::

   ===================  ===============  ===========  ==========================================
   Instance             Macro            Wrapper      Contents
   ===================  ===============  ===========  ==========================================
   u_grid0, u_grid1     fakeram_256x64   sft_sram_256x64  residual grid, ping-pong, words 0 to 214
   u_chan               fakeram_256x64   sft_sram_256x64  estimate A of subcarriers 0 to 131
   u_sym                fakeram7_128x64  sft_sram_128x64  two QPSK sets, 44 words each
   ===================  ===============  ===========  ==========================================

Symbol set s occupies words 64s to 64s + 43 of u_sym. Word w holds subcarriers 3w,
3w + 1 and 3w + 2 in bits 17:0, 35:18 and 53:36. Within a subcarrier's 18 bits, pair j
(bits 2j + 1 and 2j, b1 above b0) belongs to symbol 0, 5, 6, 7, 8, 9, 10, 11, 12 for j
from 0 to 8. The source ID and active flag of each set are held in registers beside
it.

6 Grid bank and streams
=======================

The two grid macros of all eight banks move together through the states free,
filling, full, processing, processed and draining. Grid ingest fills a free macro.
Processing takes a full macro once the other has had its last write. A processed
macro is drained at once, whether or not a next grid is waiting, and becomes free when
its last RE has left. A reset empties both macros, and a macro that a reset has
cleared is never drained.

Grid ingest and source load share one broadcast write bus along the spine. Grid
ingest has priority. Source load takes the bus in a cycle in which grid ingest does
not transfer and that is not the first cycle of a slot. Drain data returns through a
64-bit OR-reduction of the banks' read data, since only the addressed bank drives
non-zero data.

The residual stream leaves in the order of grid ingest (symbol by symbol, subcarriers
ascending). The report is written into a report buffer when the grid's last write has
been performed, and is sent from there.

7 Clocks and resets
===================

The clocks are listed below.

.. table::

   ==========  ============  ==============  ===================================
   Clock       Port          Frequency       Domain
   ==========  ============  ==============  ===================================
   core        core_clk      1.125 GHz       lanes, banks, crossbar, streams
   register    axi_aclk      562.5 MHz       AXI4-Lite and its registers
   scan shift  both ports    100 MHz         every scan flop, mode shift
   ==========  ============  ==============  ===================================

axi_aclk is synchronous to core_clk at 2:1, with rising edges aligned at the ports.
Transfers between the domains are timed single-cycle paths without a synchronizer.
The AXI domain toggles a register every cycle, and the core side learns the phase of
axi_aclk by sampling it, so it takes a one-cycle AXI command exactly once.

Each reset is asserted asynchronously and released through a two-stage synchronizer
(``sft_reset_sync``) at the top, then distributed as a synchronous reset through
registered stages. Only the synchronizer stages have an asynchronous clear, and they
are not on a scan chain. The synchronizer output, which is asserted asynchronously,
gates every ready and valid output of its domain, so no port takes part in a handshake
while its logic is in reset. The reset is ORed into every clock gate's enable.
Interface behaviour during and after each reset, and the minimum lengths, are given in
the interface specification, section 4.

The SDC modes are func and shift. Mux-D scan replaces every flop but the synchronizer
stages. A partition has 16 chains and the top 8 of its own, each of at most 600 flops
of one clock and one level.

8 Floorplan
===========

The die is a square of about 382 um. A horizontal spine of 30 um runs west to east
through its middle. Partitions u_part0 to u_part3 stand above it with their port edge
south, and u_part4 to u_part7 below it, mirrored (MX), with their port edge north.
Plain channels are 10 um between neighbours and 6 um at the die edge. The crossbar
lies at the spine centre, grid ingest and source load at its west end, residual and
report at its east end, and AXI4-Lite with iteration control at the centre, reached
from the south edge through the channel between u_part5 and u_part6.

The partition outline is about 85 x 170 um (aspect 2.0). Its port edge carries the
pins on M3 and M5, with a register band about 10 um deep behind it. The grid macros
stand on one long side next to the band, and the channel and symbol stores on the
other, flush with the core edge and with their pins facing inward. Partitions route
on M1 to M6. M6 over a partition is divided into bands of 48 tracks, of which 16
belong to the top, and the partition draws its M6 straps and routes only in its own
bands. The top routes signals up to M7, and M8 and M9 carry its power grid.

9 Budgets
=========

9.1 Partition ports
-------------------

Every partition port is registered in the port band, so the path inside the partition
from a pin to its register, or from a register to its pin, is short. The partition's
budget gives the top 70% of the period (622 ps) for each crossing and keeps 30%
(267 ps) inside the partition.

9.2 Static IR drop
------------------

The 2.5% limit per rail is shared between the levels, since their drops add: 0.7%
inside a partition and 1.8% at the top.

10 Size
=======

The cell counts of the first synthesis are recorded in the run table. The partition
is planned at about 26,000 cells and the top at about 15,000.
