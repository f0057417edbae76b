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

The single iteration is the 1,744 slots that ITER_CYCLES measures (the interface
specification, section 3.1). A grid of one iteration lasts from its start to its end
1,745 slots with three-cycle slots and 1,746 with two-cycle slots (section 2.4).

The value in use is 3. At the first synthesis the partition had 60,477 cells with
four multipliers and 52,755 with three (section 10), so three brings it nearest its
planned size.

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
is the ascending order of (13k - 221i) mod 1,720 over the lanes i. Section 3 defines the results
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
write of an iteration is issued in slot 1,743 and is performed at the bank after the
stages of section 2.3. A grid ends at the first slot start after its last write has
been performed at the bank: the start of slot 1,760 (I - 1) + 1,745 of the grid
with three-cycle slots and 1,760 (I - 1) + 1,746 with two-cycle slots, for I
iterations. There STATUS[1] falls, GRID_COUNT counts and the report is copied into
the report buffer. The slots and cycles from a grid's start to its end are listed
below.

.. table::

   ==========  ================  ================  ================  =================
   Iterations  Slots (2-cycle)   Cycles (2-cycle)  Slots (3-cycle)   Cycles (3-cycle)
   ==========  ================  ================  ================  =================
   1           1,746             3,492             1,745             5,235
   2           3,506             7,012             3,505             10,515
   4           7,026             14,052            7,025             21,075
   ==========  ================  ================  ================  =================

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

so the ramp is referenced to the middle symbol. phi is held as a 16-bit pattern and
phi (l - 6) is taken modulo 65,536, so its signed and unsigned readings agree. The previous iteration's symbol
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

The channel power of the iteration is P = sum over k and a of ((H.I^2 + H.Q^2) >> 10), the
shift applied to each term.

3.5 Frequency update
--------------------

With Z_1 to Z_4 the correlation products of the sync symbols of subcarrier k and
antenna a, and

    wA = sat15((Z_3 + Z_4) >> 4),  wB = sat15((Z_1 + Z_2) >> 4)

each lane sums over subcarriers and antennas, with full products and no scaling,

    S_1 += (sat18(Z_1) conj(wA)) >> 10,   S_2 += (sat18(Z_2) conj(wA)) >> 10
    S_3 += (sat18(Z_3) conj(wB)) >> 10,   S_4 += (sat18(Z_4) conj(wB)) >> 10

Each component of an exact product is shifted right by 10 before it is added. C, wA
and wB use Z as computed, and only the S products saturate it. Weighting each sync
symbol by the other pair avoids the null that a weight of conj(H)
has at a step of a thirteenth of a turn. At the end of the iteration, with m the
largest magnitude among the eight components of S_1 to S_4 and s = max(0, bitlen(m) -
14), where bitlen(m) is the number of bits of m and 0 for m = 0:

    S'_l = S_l >> s
    V = S'_2 conj(S'_1) + S'_4 conj(S'_3)

computed exactly. The angle of V is taken by CORDIC vectoring. V = 0 gives angle 0.
Otherwise, with m2 the larger of abs(V.I) and abs(V.Q) and s2 = max(0, bitlen(m2) - 14),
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

Read data of a slot reaches the lane eight cycles after the lane sees the slot start,
which is four slots later with two-cycle slots and three with three-cycle slots. The estimate of a subcarrier is known
within nine slots of its last read, and each RE is regenerated and written back 24
slots after its read. The lane holds the 24 REs in flight, with e for both antennas
and g, in a write-back buffer that shifts once a slot.

The symbol store holds two sets, one bound to the grid in process and one spare for
loading. The lane reads it only in the first cycle of a slot.

The round-trip meter of a lane works in the first iteration of each grid. When it is
idle and the lane issues a read, it records the bank and address and counts cycles
until the lane read data register holds a word whose bits 10:0 equal {bank, address}.
Until all eight banks have been measured, a measurement starts only on a bank not
measured yet, because with two-cycle slots the meter would otherwise meet the same
banks each time. It keeps the longest count and a mask of the banks measured, until a
meter clear. It keeps a match at 15 cycles and drops a measurement without one by
then. It is meant for a probe grid in which bits 10:0 of each RE word hold its bank
and word address.

5 Memories
==========

Each partition holds four SRAMs, each behind a project wrapper. The project's own
simulation models overwrite the addressed word on a write. The platform's
fakeram_256x64 model ORs the new word into the old one, and fakeram7_128x64 ships only
a stub.

.. table::

   ===================  ===============  ================  ========================================
   Instance             Macro            Wrapper           Contents
   ===================  ===============  ================  ========================================
   u_grid0, u_grid1     fakeram_256x64   sft_sram_256x64   residual grid, ping-pong, words 0 to 214
   u_chan               fakeram_256x64   sft_sram_256x64   estimate A of subcarriers 0 to 131
   u_sym                fakeram7_128x64  sft_sram_128x64   two QPSK sets, 44 words each
   ===================  ===============  ================  ========================================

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
the read of its last RE is issued, with up to 8 of its REs still on their way to the
residual port. A reset empties both macros, and a macro that a reset has cleared is
never drained.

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
while its logic is in reset. The core reset reaches the AXI write readies instead
through a register clocked by axi_aclk (section 11.10), so that every output of the
register domain changes only at its own edges. The reset is ORed into every clock
gate's enable. Interface behaviour during and after each reset, and the minimum lengths, are given in
the interface specification, section 4.

Each level builds its own clock tree. The top's core tree is drawn by its own
flow scripts and balanced to the partitions' insertion (section 7.1), and the AXI
tree is delayed at its root until its mean arrival matches the core tree's, since
the two domains transfer in single cycles.

The SDC modes are func and shift. Mux-D scan replaces every flop but the synchronizer
stages. A partition has 16 chains and the top 8 of its own, each of at most 600 flops
of one clock and one level.

7.1 Top clock structure
-----------------------

Every crossing between a top register and a partition register, and every port
path, is timed with the late clock at its launch and the early clock at its
capture. With the 5% derate, a path whose two registers are reached through
separate tree paths of about L ps each loses about 0.1 L of its period. The input
and output delays count from a reference register, and that path shares no
credit with the register at the port. The core tree is therefore kept short, and
its register arrival is set by the partitions, whose own tree takes 252 to 361 ps
at SS in the P9 view.

The core tree of the top is built in three parts, listed below in the order that
the clock passes them.

.. table::

   ==================  ==================================================================
   Part                Structure
   ==================  ==================================================================
   trunk               root buffer at the core_clk port on the south edge, then buffers
                       at most 120 um apart up the channel between u_part5 and u_part6
                       to the spine centre
   partition tree      from the centre one leg to each half of the spine, one leg to
                       each column of two partitions, and one buffer beside each column
                       that drives the two clock pins facing the spine, 25 um above and
                       below it
   register branches   from the centre one branch each for the top's registers, the
                       report buffer's clock gate, and the port registers of grid
                       ingest, source load, report and residual, each with its own tree
   ==================  ==================================================================

Every partition clock pin sees the same buffers and wire lengths as drawn. The
tree stage's repair can still add buffers to one leg: in T11 it put two on the
centre's net towards the west leg, which then reached its pins about 46 ps after
the east leg at SS. The top's ECO therefore measures the mean latest arrival of
each leg's four pins on the routed database and gives the earlier leg whole BUFx12
buffers after its own, one at a time, while another brings the two means closer
(T12: two buffers, 51.8 ps apart before and 3.0 ps after). The ECO then
measures each stream's port registers as sign-off does, midway between early and
late arrival at SS, and gives a stream branch whose middle arrival stands more than
12 ps before the mean of core_clk a BUFx12 ahead of its branch buffer, one at a
time (T13: the source stream at 582.0 ps against a mean of 607.4 ps before, 604.3
ps after one buffer). A clock leaf whose far registers see an edge slower than 55
ps gets a copy of its own buffer, on the same input net, so that they keep the
leaf's number of stages. A copy that drives at most four clock pins stands halfway
between the input net's driver and those registers, so that the long wire splits in
two (T13 put it beside two registers, and its stage took 75.7 ps at SS on about 98
um of input wire); a larger group is a load of its own and keeps its copy beside it
(T14 put a copy for 16 registers halfway, and they stood 6.6 ps later). Where
they are the whole leaf, its buffer moves to them. The ECO's setup and hold repairs,
and the setup steps of its trim, see each core_clk stream input's maximum delay 36
ps later than the SDC gives it (flat_frame.tcl), since flat timing counts the inputs
from the mean arrival over every register, which X5 read 31.9 ps and X7 33.8 ps
after the top's own mean at SS. The hold repair keeps the ECO's 5 ps setup margin
in that frame, so that hold buffers stay off the input wire that the longer paths
share, and the trim keeps a slower cell on those paths only where setup meets in
that frame. The ECO logs the inputs' worst slack before and after the raise and
stops if the raise does not show in the timer; on T14H's database at SS it read
+34.6 ps in the top's frame and -1.4 ps in the raised frame (the probe before T15).
A fast stage after the ECO's trim resizes
the driver of every pin within 10 ps of the 320 ps slew limit at SS to the next cell
of its kind with twice the drive, and repairs hold at FF with FF alone, where several
loaded corners hide misses behind the report buffer's clock gate; it leaves the
stream inputs' hold as the ECO repaired it, since with FF alone it sees no setup at
SS. A retrim after the fast stage reads the partitions' timing views written at the
slew that the top's tree gives their clock pins (55, 46 and 41 ps at SS, TT and FF,
the pins' mean on the routed top), since views written at an ideal edge put every
partition output about 13 ps early at SS against flat timing. It swaps leg buffers
of the partition tree between RVT and LVT, the swap that narrows the spread of the
early pin arrivals most first, while that spread exceeds 5 ps at SS, and stops the
flow if it exceeds 10 ps at SS or FF; then it runs the trim in that frame. All
clock buffers are BUFx12 in LVT, which has about a third less delay than RVT at SS,
except where the retrim has made a leg buffer RVT. The
partitions' registers are taken to be clocked at the pin arrival plus the middle
of the view's minimum and maximum clock tree paths. The register branches and the
clock gate's branch are delayed at their roots by whole buffers until their mean
arrival is within 15 ps of that time. The port register branches are delayed
towards the reference register, from which the port budgets count, first by whole
buffers and then by BUFx2 cells, and stop 8 ps ahead of it to within 6 ps, because
the repaired tree reads them about that much later. The AXI tree is delayed ahead
of its root buffer the same way, to the core tree's mean. The two trees scale apart
by 18 to 26 ps between SS and FF, so the AXI offset is balanced as the mean of
the two corners.

7.2 Clock targets
-----------------

The clock targets are listed below. Arrivals are the propagated clock arrival from
the port, at SS (0.63 V, 100 C) and FF, with one corner loaded in each session.
They are measured on the clock tree database with placement parasitics, or on the
routed database with its extracted parasitics, by ``make clock-report-top``, which
fails when one is missed. ``make clock-report-part`` measures the partition the
same way, against its SRAMs and its own port registers.

.. table::

   =====================================  ================  ================
   Target                                 SS                FF
   =====================================  ================  ================
   partition clock pin spread             at most 10 ps     at most 10 ps
   latest partition clock pin             at most 320 ps    at most 220 ps
   top registers to partition registers   within 15 ps      within 15 ps
   axi_aclk mean to core_clk mean         within 15 ps      within 15 ps
   port register to reference register    within 20 ps      within 20 ps
   =====================================  ================  ================

The partitions' registers are timed as their clock pin arrival plus the middle of
the view's minimum and maximum clock tree paths at that corner, and the top's as
the mean arrival of its registers. The port registers of an interface are the
first registers behind its inputs and ahead of its outputs. The reference register
is the one that the constraints take as the mean arrival. The port register limit
is 20 ps or 2% of the clock's period, whichever is larger, which is 20 ps for the
core streams and 35.6 ps for AXI4-Lite, whose 58 registers stand along 200 um of the
centre channel and the spine.

8 Floorplan
===========

The die is a square of 467.64 um, fixed by the locked die area (section 11.6).
Partitions u_part0 to u_part3 stand in the upper row with their port edge south, and
u_part4 to u_part7 in the lower row, mirrored (MX), with their port edge north. A
horizontal spine of 74.72 um runs west to east between the rows and takes the height
that the rows and the north and south margins leave. Plain channels of 9.936 um
separate neighbours in a row, and margins of about 6 um separate the rows from the
north and south edges. The crossbar lies at the spine centre, so that each request
and read data bit crosses only the columns between its partition and the centre;
with each select beside its own partition, every bit crossed every column and the
spine's horizontal tracks overflowed (run T8). Grid ingest and source
load lie at its west end, residual and report at its east end, and AXI4-Lite with
iteration control at the centre, reached from the south edge through the channel
between u_part5 and u_part6. The scan ports are on the north edge.

The edge strips between the outer columns and the west and east die edges are not
plain channels. They hold the stream port registers and their buffers beside the
spine ends, and take the width that the fixed die leaves after four partitions and
three channels: 10.692 um each, which is 10.800 um (west) and 10.584 um (east) once
the columns stand on the 0.432 um site grid.

The partition outline is 104.112 x 190.464 um (aspect 1.83), 241 sites by 62 M6
bands, sized in section 11.5, and is fixed. Its port edge is a short side. It
carries every partition pin, on M3 and M5, from 1 um east of the corner beside the
SRAM column (x = 25.28 um) to 1 um before the east edge, with a register band about
10 um deep behind it. The bank side's port registers thus stand below the column's
pin edge and not below the macros, whose read data otherwise turned west under the
column in the corner where the detailed routes of P10 and P13 did not converge. The four SRAMs stand in one column
on the west long side, flush with the core edge and mirrored so that their pins face
the lane datapath: the grid macros next to the band, then the symbol store and the
channel store. Each macro stands on the first height that puts its M4 pins on the
M4 tracks, since M4 is routed on its tracks only, with one M4 pitch (48 nm) between
macros. The column starts 4.32 um (16 rows) above the band. The rows of that gap begin
6.48 um east of the column's pin edge, and a soft blockage of the same width keeps
global placement out of the strip east of the lowest macro's read data pins. This
leaves the wires of the column's lowest pins free tracks on their way to the band
(run P11). The stores were first placed on the east side, where the detailed router
found no path to their pins (run P8), so the column holds all four.

Partitions route signals on M2 to M6. M6 over a partition is divided into bands of 48
tracks (3.072 um), of which 16 (1.024 um) belong to the top. The partition's M6 track
grid holds only its own 32 tracks of each band, where it draws its M6 straps, and
routing blockages over the top's tracks keep its routes off them during routing and
are removed afterwards. Its abstract covers M1 to M5 whole, and on M6 it closes the
partition's own 32 tracks of every band over the whole width, except for the supply
stripes and 0.072 um around them, so the top's bands stay open. The abstract
therefore depends on the outline, the bands and the power grid only. Until P15 it
carried the real M6 wires, and every new route of the partition changed it, so the
top signed off with a later route than it was routed on failed sign-off's
comparison of the two (S9).

The top routes signals on M2 to M7, and M8 and M9 carry its power grid only. Over
each partition the top places blockages on the partition's 32 tracks of every band,
from the outer edge of track 32 to that of track 15 of the next band, with the
minimum width as their rule width. They keep the top's routes and its power straps
off the partition's tracks while the top is routed, and are removed afterwards. The
global router is given M8 with no capacity (section 11.7), the routing stage stops if
any guide lies above M7, and the detailed router is limited to M2 to M7.

The lower row must keep its mirrored M6 tracks on the top's own tracks (pitch
0.064 um, offset 0.016 um). This holds when the partition height plus the y origin of
the row is an odd multiple of 0.032 um. The upper row stands on a multiple of
0.064 um.

Section 11 derives the sizes of this section.

9 Budgets
=========

9.1 Partition ports
-------------------

Every partition port is registered in the port band, and only the port buffer lies
between a register and its pin (on outputs also the inverter after the scan flop's
QN). The eight enable inputs (bank_req_rd_en, bank_req_wr_en, grid_wr_en,
grid_rd_en, src_wr_en, ctl_slot_start, ctl_grid_start and ctl_meter_clear) also pass
the AND gate of their register's synchronous reset.

Each crossing is budgeted against the mean clock arrival at the partition's
registers, which the top's tree matches at every partition clock pin. An input
delay is the time from that arrival to the data at the pin. An output delay is the
time that the top needs from the pin to its capturing register, setup or hold
included, less that register's clock offset from the same arrival. The partition's
mean insertion is 340.4 ps at SS and 201.1 ps at FF, and one SDC serves every
corner, so a budget counted from the clock pin holds the wrong insertion at one of
them. Counted from the pin, P9 missed hold at SS by 165.6 ps on every input. The
partition applies the clock uncertainty (27 ps setup, 8 ps hold) once, and no
common path pessimism is credited. The budgets are listed below, in ps.

.. table::

   ============================  ======  =====  =====  ==============================================
   Ports                         Way     Max    Min    Top path of the worst pin (T5)
   ============================  ======  =====  =====  ==============================================
   bank_req_*                    in      560    5      u_xbar forward register to u_part4
   lane_rsp_*                    in      535    0      u_xbar return register to u_part0
   bank_rsp_*                    out     625    -5     u_part0 through the 8:1 select to u_xbar
   lane_req_*                    out     665    -15    u_part7 through the 8:1 select to u_xbar
   grid_wr_*, grid_rd_en,        in      675    5      u_write_bus to u_part3 (T9)
   grid_rd_macro, grid_rd_addr
   grid_rd_data                  out     725    -5     u_part4 through the drain OR chain to u_drain
   src_*                         in      635    15     u_write_bus to u_part3
   ctl_*                         in      630    65     u_reset_ctrl to u_part1 (ctl_reset)
   sts_*                         out     425    -55    u_part4 to the u_report buffer
   scan_en, test_mode, scan_in   in      535    65     none in mode func
   scan_out                      out     425    -5     none in mode func
   ============================  ======  =====  =====  ==============================================

The top times the scan chains only in mode shift, so in mode func the scan ports
take the loosest budget of each direction. In mode shift the maximum is 70% of the
10 ns shift period on every port. Hold does not depend on the period, so the
minimums are those above, and the scan inputs take -35 ps from the top's fastest
scan path (172 ps after the pin at FF, 31 ps before the mean arrival).

The budgets are derived from the top of run T5, read with the parasitics of its
sign-off run S4 and the partition views of P9 (make port-budgets). For every pin of
every partition the top's worst path is split into a data part and a clock offset.
The data part of an input is clock to output and the path to the pin. The data part
of an output is the path from the pin to the capturing register with its setup or
hold time. The clock offset is the arrival of the top register's clock after the
clock at the partition's pin. The worst data part of each interface is listed below,
with the delay that T5 shows as built, in ps.

.. table::

   ==============  ======  ===========  =========  ===========  =========
   Ports           Way     Data at SS   T5 at SS   Data at FF   T5 at FF
   ==============  ======  ===========  =========  ===========  =========
   bank_req_*      in      465.3        909.1      59.2         176.8
   lane_rsp_*      in      441.3        892.7      50.0         160.5
   bank_rsp_*      out     532.1        237.5      47.4         -167.1
   lane_req_*      out     570.5        291.6      39.0         -182.8
   grid, inputs    in      620.4        1035.4     56.5         169.3
   grid_rd_data    out     630.2        293.2      46.4         -169.3
   src_*           in      538.4        948.4      65.1         181.0
   ctl_*           in      535.6        988.8      114.7        265.5
   sts_*           out     330.5        -51.1      -5.1         -268.5
   ==============  ======  ===========  =========  ===========  =========

The top will be rebuilt with its registers balanced to the partition's own mean
insertion and with matched delays to the eight clock pins, so a top register's
clock stands at the partition's mean arrival, give or take the spread of the clock
at a partition pin between the top's early and late derates (at most 51.7 ps at SS
and 29.7 ps at FF, u_part5 in T5) and 20 ps of residual skew for the new tree. The
partition's own derates act on its reference register in each session and are not
counted again. The wider spine of the new top (partition outline 104.112 x
190.464 um) moves every port edge 12.3 um further from the spine centre, the outer
columns 3.9 um further out and the west-end buses up to about 9 um, at 0.65 to
0.85 ps/um measured between the inner and outer columns of T5. Every maximum
therefore gets 20 ps more, and minimums get no wire margin, since a longer wire only
delays the data. A maximum is the data part at SS plus 51.7, 20 and 20 ps, and a
minimum the data part at FF less 29.7 and 20 ps, for inputs and outputs alike,
rounded outward to 5 ps.

A first form of these budgets also kept the delays of T5 as built where they were
looser, which carried T5's unbalanced tree into the minimums. It gave the grid and
crossbar inputs minimums of -30 to -45 ps, and P12's tree stage then put up to
seven hold buffers on an input and missed setup on the same inputs by 155.8 ps.

This was checked, with the budgets counted from the clock pin, on P9 against flat
timing of T5 and P9 with the parasitics of S4
and S3, pin by pin on all eight partitions. At FF every crossing that misses hold
flat also misses it against its budget. At SS the same holds except for ctl_slot[3]
and ctl_slot[8] of u_part3 and u_part7, which miss by up to 32.1 ps flat and meet
their budget by 33.6 ps or more. A delay budget does not carry the slew of the top's
broadcast control nets, which is the likely cause. The rebuilt top must deliver every
partition pin within these budgets, and make port-budgets measures it.

The maximum of the grid inputs is taken from the rebuilt top instead. Against it the
partition could not buy the hold that FF needs without losing setup at SS: in S8
the input grid_wr_data[52] had +52.4 ps of setup at SS and -24.3 ps of hold at FF,
and a delay buffer costs about 2.2 times as much at SS as it gains at FF. T9 needs
978.9 ps from the partition's clock pin at SS (u_write_bus to u_part3), which is
653.0 ps after the partition's mean arrival of 325.9 ps (S8). With 20 ps for the
top's ECO the maximum is 675 ps. The same reading of T9 at FF gives the grid inputs
199.7 ps, 6.7 ps after the mean arrival of 193.0 ps, so their minimum stays 5 ps.
The other budgets stay as derived from T5. The table below gives each against what
T9 needs (make port-budgets on S9 with the views of P15), in ps after the mean
arrival: the need at SS less 325.9 ps for an input and plus 325.9 ps for an output,
and at FF less 193.0 ps for an input. The minimums of the outputs are not compared
here.

.. table::

   ==============  ======  =====  ==========  =====  ==========  ==============================
   Ports           Way     Max    T9 at SS    Min    T9 at FF    Against T9
   ==============  ======  =====  ==========  =====  ==========  ==============================
   bank_req_*      in      560    537.6       5      -6.7        minimum 11.7 ps early
   lane_rsp_*      in      535    457.0       0      10.6        met
   grid inputs     in      675    653.0       5      6.7         met
   src_*           in      635    650.2       15     18.3        maximum 15.2 ps late
   ctl_*           in      630    680.9       65     14.9        both missed by 50 ps
   bank_rsp_*      out     625    644.8       -5     -           maximum 19.8 ps short
   lane_req_*      out     665    636.5       -15    -           met
   grid_rd_data    out     725    593.2       -5     -           met
   sts_*           out     425    381.0       -55    -           met
   ==============  ======  =====  ==========  =====  ==========  ==============================

Where T9 misses a budget, the partition's own slack beyond it decides, and flat
timing is the judge (X2 misses only the control inputs, by 60.2 ps at SS, on the slow
edges of the broadcast control nets).

The constraints give each budget as sign-off judges it. The partition's flow
constraints take each input's lowest minimum of the two modes less 20 ps and each
output's maximum plus 20 ps, and its ECO on the routed database repairs to 3 ps,
because the reference register that sign-off picks nearest the mean arrival can
change between the tree database and the routed one (run S8: a register behind a
clock gate, 42.8 ps before the port band's leaves).

9.2 Static IR drop
------------------

The 2.5% limit per rail is shared between the levels, since their drops add: 0.7%
inside a partition and 1.8% at the top (section 11.8). Each rail of the top is fed
from its own bumps on a 50 um pitch in both directions, the two rails in a
checkerboard 25 um apart, across each bump's pad on a bundle of five M9 straps. M8
straps take the current to M7 straps at 8.64 um for each net, which reach the
partitions' M6 straps wherever they cross. The cells in the spine, the channels and
the edge strips reach M7 through M6 straps that continue the partitions' own supply
pins across the channels, within 3.072 um of M5. The drop of a partition is measured
with its supplies fed only where the M7 straps cross its own, and the top's drop at
those crossings plus the partition's own drop must not exceed 2.5% at any partition
cell.

9.3 Macro power
---------------

Macro power is taken as 3.0 mW for each 256x64 and 1.8 mW for each 128x64, which is
10.8 mW for a partition (section 11.8).

10 Size
=======

The partition is planned at about 26,000 cells and the top at about 15,000, about
223,000 cells in all. The first synthesis gave the counts below (run table, runs P1
and T1), so CMULS_PER_LANE is 3 and both levels stand above their planned size.

.. table::

   ========  ===========  ======================  ==========================
   Level     Planned      First synthesis         Note
   ========  ===========  ======================  ==========================
   sft_part  26,000       60,477 (4 multipliers)  52,755 with 3 multipliers
   sft_top   15,000       17,053                  partitions as macros
   all       223,000      439,093                 eight partitions and top
   ========  ===========  ======================  ==========================

Each 18 x 16 real product maps to about 1,100 cells, and a lane holds nine. The
outline that follows is 101.52 x 202.752 um (section 11), and the die about 468 um. The 16 scan chains of a partition hold at most 9,600 flops, and the 8 chains of
the top at most 4,800.

11 Derived sizes and margins
============================

The main sizes and margins follow from the targets as shown below. Delays are first
estimates from Liberty tables before any placement, and those of the SRAM stages rest
on the typical-only fakeram model.

11.1 Iteration time
-------------------

A lane issues requests in the 1,720 slots of an iteration and issues the write of its
last RE 24 slots after reading it, in slot 1,743. A single iteration ends at the first
slot start after that write has been performed at the bank (section 2.4): after 1,745
slots with three-cycle slots and 1,746 with two-cycle slots. The gap of 40 slots
(section 11.2) makes the period 1,760 slots, a multiple of 8, so every iteration of a
grid starts, like the grid, on a free-running slot count that is a multiple of 8. The
bound is 1,800 slots for either slot length, which leaves 54 slots to a single
iteration with two-cycle slots, 55 with three-cycle slots, and 40 to the period.

The cycle counts for both slot lengths are listed below.

.. table::

   ==============================  ==============  ==============
   Core cycles                     2-cycle slots   3-cycle slots
   ==============================  ==============  ==============
   Single iteration, to its end    3,492 (1,746)   5,235 (1,745)
   Period, 1,760 slots             3,520           5,280
   Bound                           3,600           5,400
   Margin of a single iteration    108             165
   Margin of the period            80              120
   Four iterations, to the end     14,052 (7,026)  21,075 (7,025)
   ==============================  ==============  ==============

The figures in brackets are slots.

The last write of an RE in one iteration comes at least 189 slots before its first
read in the next, against at least 149 slots between lanes within an iteration
(section 2.2).

11.2 Frequency update
---------------------

The update of section 3.5 runs between the last read data of one iteration and the
first read data of the next, which needs the new phi. With two-cycle slots these
arrive in slots 1,722 and 1,763, which is 41 slots or 82 cycles apart. With
three-cycle slots they arrive in slots 1,721 and 1,762, 123 cycles apart. The gap of
8 slots first planned left 9 slots (18 cycles).

The update takes the normalization of S, two exact complex products, the 14 vectoring
steps, the add to phi, and the 14-step rotation of the first ramp value of the next
iteration. At one CORDIC step a cycle this is about 40 cycles. The figure is an
estimate until the lane pipeline is written.

11.3 Lane multipliers
---------------------

The complex products that a lane computes for one subcarrier, both antennas together,
are listed below.

.. table::

   ====================================  ========
   Job                                   Products
   ====================================  ========
   add-back p, 13 symbols                26
   correlation Z, 13 symbols             26
   regeneration cmul(H, g), 13 symbols   26
   frequency sums S_1 to S_4             8
   normalization of H                    2
   channel power                         2
   total                                 90
   ====================================  ========

The 13 slots of a subcarrier give 13 x 2 x 4 = 104 multiplier cycles with four
multipliers and 13 x 3 x 3 = 117 with three, a load of 87% and 77%. The six products
of each slot take 6 of its 8 or 9 multiplier cycles, which leaves 26 or 39 cycles a
subcarrier for the 12 others. The widest operands are e (18 bits) by g (16 bits) and
sat18(Z) by wA (15 bits), so each multiplier takes 18 x 16-bit signed operands.

11.4 Round trip
---------------

The farthest lane pin lies about 200 um from the crossbar, 185 um along the spine
from the west end of u_part0 and 15 um into the spine. Each stage of the round trip
to a bank of the far column is estimated below at SS, 0.63 V, 100 C, in ps.

.. table::

   =====  =======================================================  ======  ========
   Edges  Path                                                     Budget  Estimate
   =====  =======================================================  ======  ========
   0-1    lane request register to pin, in the partition           182     205
   0-1    pin across 200 um and an 8:1 select to the crossbar      592     360
   1-2    crossbar register across 200 um to the pin               486     305
   1-2    pin to the bank request register, in the partition       270     100
   2-3    bank request register to the SRAM inputs                 889     270
   3-4    SRAM output through the macro select to the port band    889     400
   4-5    as 0-1, bank read data toward the crossbar               as 0-1  as 0-1
   5-6    as 1-2, crossbar return to the lane read data register   as 1-2  as 1-2
   =====  =======================================================  ======  ========

The estimates add a flop's clock to output of 120 ps, a pin driver of 50 ps, 200 um
of M6 and M7 (11.9 ohm/um) in two buffered segments of 72 ps, an 8:1 select of two
gates (AO22 and OR4, 155 ps) and a setup time of 20 ps, with the 5% derate and the
27 ps setup uncertainty. The SRAM stages take the fakeram model's clock to output of
218 ps and setup of 50 ps, raised by the 10% derate for a typical-only view. The
farthest crossing then needs about 540 ps of the 889 ps period. Clock skew between
the levels is not included. The budgets of the crossing stages follow from section
9.1 with the partition's insertion of 340 ps and the top's clock offsets given there
(for 0-1, 889 - 27 - 340 - 340 = 182 ps inside and 340 + 252 = 592 ps at the top).

11.5 Partition outline
----------------------

The outline is sized so that the routed partition comes out at 54% utilization,
counting standard cells, tap cells and macros over the core. The macros of a
partition are listed below.

.. table::

   ================  =====  ==============  ==========
   Macro             Count  Size (um)       Area (um2)
   ================  =====  ==============  ==========
   fakeram_256x64    3      16.72 x 42.00   2,106.7
   fakeram7_128x64   1      16.72 x 21.60   361.2
   total             4                      2,467.9
   ================  =====  ==============  ==========

The outline was first sized from the scan netlist, with a growth factor g of 1.08
to 1.24 from the scan netlist to routing (clock tree, repair and the hold buffers of
the SRAMs). With A_scan the standard-cell area of the scan netlist and 2,467.9 um2
of macros, the core is

    A_core = (g A_scan + 2,467.9 um2) / 0.54

At A_scan = 7,010 um2 and g = 1.16 this gave a core of 19,906 um2 and the outline
of 101.52 x 202.752 um used up to run P10. The routed partition of P9 came out at
52.16% of that core, with 10,383 um2 of cells, taps and SRAMs, so the outline is now
taken from that routed figure:

    A_core = 10,383 um2 / 0.54 = 19,228 um2

The outline's width must be a whole number of 0.432 um sites and its height a whole
number of 3.072 um M6 bands, so that a mirrored copy keeps the top's bands in place
(section 11.7). Four partitions and three channels must also fit across the
467.64 um die. With a ring of 1.08 um on each side, the outline chosen is listed
below.

.. table::

   ============  ====================  =========================
   Item          Size                  Count
   ============  ====================  =========================
   outline       104.112 x 190.464 um  241 sites by 62 M6 bands
   core          101.952 x 188.304 um  236 sites by 697 rows
   outline area  19,830 um2            limit 19,870 um2
   core area     19,198 um2            54.1% at the P9 cell area
   aspect        1.83
   ============  ====================  =========================

The outline is fixed from run P11 on. The height given up against the first
outline (12.3 um a row) goes to the spine.

11.6 Die
--------

The locked die area of 218,700 um2 holds a square of at most 467.65 um, and the die
is the largest square on the 1.08 um grid of four rows and twenty sites within it,
467.64 um. Four partitions and three channels stand in each row, so the edge strip e
at each end is

    e = (467.64 - 4 W - 3 c) / 2 = (467.64 - 4 x 104.112 - 3 x 9.936) / 2 = 10.692 um

with the channel c of 9.936 um, 23 sites, the nearest to the planned 10 um. The
columns stand on the 0.432 um site grid, which gives 10.800 um at the west end and
10.584 um at the east. Each edge strip holds its end's stream port registers beside
the spine, so it is held to 10.692 um within one site rather than to the 12 um of a
plain channel.

Two rows and margins of about 6 um at the north and south edges leave the spine

    S = 467.64 - 2 H - m_n - m_s = 467.64 - 2 x 190.464 - 6.008 - 5.984 = 74.72 um

The upper row stands at y = 271.168 um, a multiple of the M6 pitch, and the lower
row ends at y = 196.448 um, an odd multiple of 0.032 um (section 8), which sets the
margins of 6.008 um and 5.984 um. The partitions' earlier outline of
101.52 x 202.752 um gave edge strips of 15.98 um and a spine of 50 um on the same die
(runs T5 and S4). The height that the partitions gave up went to the spine, where the
crossbar's global route overflowed.

11.7 M6 bands and the die centre
--------------------------------

M6 runs horizontally at a pitch of 0.064 um in the ASAP7 technology LEF. A band of
48 tracks is 3.072 um wide, of which the 16 tracks of the top take 1.024 um and the
32 of the partition 2.048 um. The partition height of 190.464 um holds 62 whole bands,
so the top owns 992 M6 tracks over each partition row.

About 1,300 wires cross the north-south centre line of the die. They are the 1,168
crossbar bits of the four partitions on one side (82 and 64 bits for the lane, 82 and
64 for the bank), and about 130 bits of the shared write bus and the drain chain. The
horizontal tracks of the top across that line are listed below.

.. table::

   ==========================  =====  ======
   Place                       Layer  Tracks
   ==========================  =====  ======
   spine, 74.72 um             M4     1,556
   spine, 74.72 um             M6     1,167
   bands over the upper row    M6     992
   bands over the lower row    M6     992
   total                              4,707
   ==========================  =====  ======

M2 in the spine is left to the cells of the crossbar and the streams. The buses of the
outer column on each side (584 wires) can run over the inner partitions in the top's
bands, 292 on the 992 tracks of each row, and come down to the spine on M7. If the 71
status bits of each partition are carried in parallel to the east end, 284 more wires
cross the line, which still fits. The spine's M6 supply straps take about 70 of its
M6 tracks.

The global router closes M7 over a partition when M7 is its highest routing layer,
since it takes a layer with nothing routable above or below it for a trap. The top
therefore gives the router M8 with no capacity, which keeps M7 open. The detailed
router took its own top layer from the global router's and put 457 nets on M8 where
the crossbar crowded the spine centre, although no guide lay there (runs T5 and S4).
It is therefore limited to M2 to M7, and the routing stage stops on any guide above
M7, which could only be overflow. With the 30 um spine one round of global routing left 9,541
overflows, most of them in the crossbar at the die centre (runs T3 and T4).

11.8 Static IR drop and macro power
-----------------------------------

The drop shares are taken of the nominal supply of 0.7 V, which is the supply of the
kit's typical corner, at which the static drop is analyzed. The 0.63 V of the SS
corner is the low end of that supply, and shares of it would be 10% smaller. The
shares in millivolts are listed below.

.. table::

   ==========  =====  =======
   Level       Share  Drop
   ==========  =====  =======
   partition   0.7%   4.9 mV
   top         1.8%   12.6 mV
   sum         2.5%   17.5 mV
   ==========  =====  =======

In its 2.048 um of each band a partition can draw straps many times the minimum
width. A single top track interleaved with the partition's would have left room for
a strap of 0.032 um only, at 11.9 ohm/um, whose drop between M7 feeds 10 um apart
takes the whole partition share.

The partitions draw almost all of the current. A partition's power at TT is 49.9 mW
(run S1), 71 mA at 0.7 V over 19,830 um2, or 3.6 uA/um2. The top's own cells draw
about 11 mW, mostly in the spine. The grid is sized from the partitions' current
with the sheet resistance of 0.401 ohm per square on M7 to M9, and the drops of its
layers are listed below, each from a feed to the farthest point between two feeds of
one net.

.. table::

   =====  =================================  ===============  ==========  ========
   Layer  Straps of one net                  Ohm per um       Half span   Drop
   =====  =================================  ===============  ==========  ========
   M9     five of 1.6 um, 8 um, every 50 um  0.050            17 um       1.3 mV
   M8     one of 1.6 um every 5.28 um        0.25             16.2 um     0.6 mV
   M7     one of 0.544 um every 8.64 um      0.74             2.64 um     0.1 mV
   =====  =================================  ===============  ==========  ========

The M9 span runs between the 16 um pads of bumps 50 um apart, and the M8 span between
the edges of the 17.6 um bundles of one net. One 1.6 um strap on M9 alone would drop
6.5 mV. The cells between the partitions hang on M5 straps of 0.12 um (3.9 ohm/um),
which the M6 straps of the channels join to M7 every 6.144 um for each net, so their
current reaches M7 within 3.1 um.

The placed top of run T6, with the partitions' own power of run S1, each other cell's
power from run S4 and the feed points of signoff/sft_top.sources.toml, drops 5.71 mV
(0.82%) on VDD and 6.40 mV (0.91%) on VSS. The analysis joins each partition's pins
in one node, whose drop is that of the top at the partition's M7 crossings: 5.71 mV
(0.82%) at u_part5 on VDD and 5.89 mV (0.84%) at u_part2 on VSS. With the partition's
own drop of 1.38% on VDD and 1.36% on VSS (run S6) the levels add to 2.20% on both
rails, within the 2.5% limit, although the partition's own drop exceeds its share.
These figures rest on the earlier partition outline and a placed, not routed, top.

The macro power that the drop analysis adds is listed below.

.. table::

   ================  =======  ===========================  ==================
   Macro             Each     Per partition                Block
   ================  =======  ===========================  ==================
   fakeram_256x64    3.0 mW   3 macros, 9.0 mW             24 macros, 72.0 mW
   fakeram7_128x64   1.8 mW   1 macro, 1.8 mW              8 macros, 14.4 mW
   total                      10.8 mW                      86.4 mW
   ================  =======  ===========================  ==================

At 0.7 V the macros draw 15.4 mA in each partition and 123 mA in all.

11.9 Back-to-back grids
-----------------------

With one iteration a grid and eight active lanes, a grid ends at the start of slot
1,745 with three-cycle slots and slot 1,746 with two-cycle slots (section 2.4), and
the report of 17 words follows. The next grid starts on the next multiple of 8 slots
after the report has been sent, in slot 1,760 at the earliest with two-cycle slots
and in slot 1,752 with three-cycle slots. In that time the macro
of the previous grid is drained (1,716 cycles) and then filled with the next grid
(1,716 cycles). The cycles per grid are listed below.

.. table::

   ==========================  =============  =============
   Core cycles                 2-cycle slots  3-cycle slots
   ==========================  =============  =============
   grid start to next start    3,520          5,256
   drain and fill              3,432          3,432
   margin                      88             1,824
   ==========================  =============  =============

The margin holds only while the residual receiver and the FFT do not stall. During
the drain no macro is free, so grid ingest is held off and source load has every
cycle that is not the first of a slot. It then takes one word per slot, and at most
two in the first slot after its word register has been empty, so a frame loads in at
most 360 slots: at most 1,080 cycles with three-cycle slots and 720 with two-cycle
slots, within the drain's 1,716.

11.10 Reset lengths
-------------------

Each reset is released through two synchronizer stages and two distribution stages.
Its assertion acts at once on the ready and valid outputs of its domain, except the
AXI write readies (below), and reaches the registers at the third clock edge after the
pin falls. The release reaches them at the fourth edge after the pin rises. A pin held
low for L cycles therefore resets every register of its domain on at least L + 2 edges, which is six edges at the
minimum length of 4 cycles. Registers behind clock gates take the same edges, since
the reset is ORed into each gate's enable. Every register that holds a valid, enable
or state bit takes the reset, so a pipeline is cleared at its first reset edge rather
than flushed, and data registers behind those bits need no reset.

What the core reset must clear, at its minimum length of 4 core cycles, is listed
below.

.. table::

   ===============================================  ================  ===================
   Logic                                            Needs             Has
   ===============================================  ================  ===================
   ready and valid of the core streams              assertion         held to release
   s_axi_awready and s_axi_wready                   2 axi_aclk edges  from the 2nd edge
   lanes, crossbar stages, banks, frames, meters    1 edge            6 edges
   AXI command in flight, one AXI cycle             2 edges           6 edges
   ===============================================  ================  ===================

A write accepted before the AXI write readies fall lands in the register domain, and
its command can reach the core while the core's registers are in reset. The command
is then lost, which changes nothing, because the only core state that an AXI write
sets is the meters, and the reset clears them. The SRAM contents are not
cleared, since every macro becomes free and a cleared macro is never drained.

The core reset reaches s_axi_awready and s_axi_wready through one register clocked by
axi_aclk, which the core_rst_n pin does not clear. It samples the core's first
distribution stage and its release stage (core_released), both core_clk registers, so
the readies fall at the first or second axi_aclk edge after core_rst_n falls, are low
from the second, and rise 2 to 3 core cycles after the core's release. Every output of
the register domain therefore changes only after an axi_aclk edge, as AXI4-Lite asks,
and each register behind the readies sees the same handshake as the master. A
core_clk register cannot drive the readies, because when launched at the core edge in
the middle of an AXI cycle it would have 888.89 ps to the next axi_aclk edge, less
than the 890 ps output delay of AXI4-Lite.

What the register reset must clear, at its minimum length of 4 axi_aclk cycles, is
listed below.

.. table::

   ===============================================  ================  ===================
   Logic                                            Needs             Has
   ===============================================  ================  ===================
   AXI ready and valid outputs                      assertion         held to release
   registers, handshake state, command toggle       1 AXI edge        6 AXI edges
   grid start in the core                           1 core edge       12 core edges
   ===============================================  ================  ===================

The core takes the state of the register domain's last reset stage through the
synchronous crossing and starts no grid while it is set. A command that the core has
already taken completes there, because the core is not reset. The two resets touch
separate registers, apart from the AXI write readies that both hold low, so they may
overlap in any order.
