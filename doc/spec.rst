Zarasai-JRX specification
=========================

Zarasai-JRX is the receive link and transport layer of a JESD204C interface
for an 8-channel, 16-bit RF DAC in IHP SG13G2. Four lanes of 17.6 Gb/s arrive
from their SerDes as two 66-bit blocks per core cycle. The block finds the
block and multiblock boundaries, corrects one burst per multiblock,
descrambles, lines the four lanes up on SYSREF and drives a 512-bit sample bus
with valid to the DAC cores every cycle, without stall (68.3 Gb/s). The core
clock ``core_clk`` is 133.33 MHz (7.5 ns), the DAC clock divided by four. The
same die is also sold for a 600 MS/s DAC, with ``core_clk`` at 150 MHz
(6.667 ns), lanes at 19.8 Gb/s and the bus at 76.8 Gb/s (Speed grades,
below). The register port has its own 50 MHz clock ``reg_clk``.

The design has two levels. The lane partition ``jrx_lane`` is hardened once and
placed four times, as ``u_lane0`` to ``u_lane3``. The top ``jrx_top`` holds the
partitions, SYSREF capture, the local extended-multiblock counter (LEMC), the
release controller, the crossbar and the register block. A two-lane
derivative, ``jrx_top_l2``, places the same partition twice (Two-lane
derivative, below). What is seen at the
ports and in the registers is defined in *Zarasai-JRX interface*, and this note
does not repeat it. Here we say how the block is built and derive its main
sizes and margins.

Throughout, E is the number of multiblocks in an extended multiblock (1 to 8).
One extended multiblock is 32E blocks, 16E buffer entries and 16E cycles. An
entry is one 128-bit buffer word, the payload of two blocks.

Lane partition
--------------

Data path
~~~~~~~~~

Each lane takes one 132-bit word per cycle and moves it through these stages:

#. Port registers at the south edge capture ``sd_data`` and ``sd_ready``.
#. The gearbox shifts the word to the block boundary and emits two aligned
   66-bit blocks.
#. Sync-header lock, multiblock alignment and extended-multiblock lock read
   the two headers of the word.
#. The payloads (128 bits) are written, still scrambled, to the elastic buffer.
   The syndrome unit reads the same payloads and the sync-header stream.
#. The FEC decoder turns each multiblock's syndrome into a decision, kept in
   the correction table.
#. On release, entries are read, corrected with a mask built from the table,
   descrambled and registered on ``out_data``.

Gearbox and block phase
~~~~~~~~~~~~~~~~~~~~~~~

The gearbox keeps the last 131 bits of the previous word beside the new 132
and selects 132 bits starting at an offset of 0 to 131. An offset of 131 needs
bits 131 to 262 of this 263-bit window, which is why 131 bits are kept. Every
bit position of a word is reachable, so any block boundary can be found at
either of two offsets, ``o`` and ``o + 66`` modulo 132. We call the choice
between them the block phase. It decides whether a given block leaves as the
first or the second block of a word.

The block phase is fixed by multiblock alignment. When the pilot ends in the
first block of a word, the offset moves by 66 (it adds 66 below 66 and
subtracts 66 otherwise). The following multiblock then starts in the first
block of a word, so every multiblock fills exactly 16 entries and each syndrome
step sees one multiblock only. The move drops or repeats one block, which is
harmless because the lane is not yet in multiblock lock.

Sync-header lock
~~~~~~~~~~~~~~~~

Header lock follows the standard's 64b/66b sync-header state machine, with the
thresholds of *Zarasai-JRX interface* (Lane stream, timing). Two headers are
checked each cycle, and we fix the following details:

- While unlocked, a count of consecutive valid headers runs. A word with one or
  two invalid headers clears the count and slips the offset by one bit, so the
  lane slips at most once a cycle. Both headers of a word sit at the same
  offset, which makes a second slip in the same cycle meaningless.
- Lock is declared when the count reaches 64 (32 cycles).
- While locked, the lane keeps the invalid flags of the last 64 headers, a
  window that slides by two headers a cycle. Lock is lost, and the offset
  slips, when 16 of them are invalid.
- ``sd_ready`` low clears header lock and holds it clear.
- After a slip or a rise of ``sd_ready``, headers are judged again only once
  the gearbox output holds data taken after the event.

Multiblock alignment
~~~~~~~~~~~~~~~~~~~~

The lane keeps the last few bits of the sync-header stream, enough for the
pilot check. The header
``b[0] b[1] = 0 1`` carries a 1 and ``1 0`` carries a 0, and ``b[1]`` is taken
as the stream bit of an invalid header too. Each cycle both new bits are
checked for the pilot ``0 0 0 0 1`` ending there.

- Hunting, the first pilot found becomes the candidate position. If it ends in
  the first block of a word, the block phase moves first (see above), and the
  count starts at the next pilot, so such a lane needs the pilot in 5
  consecutive multiblocks to lock.
- The candidate must recur exactly 32 blocks later. Multiblock lock is declared
  when it has been seen in 4 consecutive multiblocks. A multiblock without it
  drops the candidate and hunting resumes.
- Locked, a multiblock without the pilot at the locked position counts as a
  miss, and a multiblock with it clears the count. Lock is lost after 4
  consecutive misses. Pilots elsewhere are ignored.

In FEC mode the pilot pattern also appears in parity bits, about once in 32
positions of random data. A false candidate survives its three checks with a
probability of 2^-15, and a false lock is then lost within a few multiblocks
because its pilot misses at a rate of 31 in 32.

At multiblock lock the lane loads its multiblock counter, so the write address
of an entry is the multiblock count modulo 16 (bits 7 to 4) and the word within
the multiblock (bits 3 to 0). A multiblock fills entries ``16k`` to
``16k + 15``, and its correction-table slot is bits 7 to 4 of any of its
addresses.

Extended-multiblock lock
~~~~~~~~~~~~~~~~~~~~~~~~

EoEMB is ``h[26]`` of each multiblock. Extended-multiblock lock is built from
its recurrence, so that one corrupted bit can neither create nor move the
boundary:

- Hunting, a multiblock with EoEMB set is taken as the end of a candidate
  extended multiblock.
- The candidate is confirmed when the next 2E multiblocks match it exactly
  (EoEMB set in every E-th multiblock and clear in all others). Any mismatch
  restarts the hunt, with the mismatching multiblock as the new candidate if
  its EoEMB is set.
- Locked, each extended multiblock is checked against the expected pattern.
  One that has EoEMB missing where expected, or set elsewhere, is bad. Two
  consecutive bad extended multiblocks lose the lock, and a good one clears the
  count. The check runs during release as well.
- A write that changes E restarts the hunt in every lane. Since this clears
  ``EMB_LOCK``, an enabled lane that held it sets ``LOCK_LOSS``.

The start of an extended multiblock is the multiblock after the expected
boundary, as the locked state machine places it, not as the raw bit of that
multiblock shows it. Only a lane that holds header, multiblock and
extended-multiblock lock reports starts.

Sync-header stream in FEC mode
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

We take the 32-bit stream of a multiblock to carry the FEC parity of the
previous multiblock in ``h[0]`` to ``h[25]``, EoEMB in ``h[26]`` and the pilot
in ``h[27]`` to ``h[31]``, as listed in *Zarasai-JRX interface* (Lane stream).
This is meant to be the layout of JEDEC JESD204C, *Serial Interface for Data
Converters*, in its clause on the 64B/66B sync header stream for the forward
error correction configuration. The standard's table was not available while
this note was written, so the layout is a plain assumption until it is checked
against that table. A different layout changes the syndrome unit's parity
collector and the positions read by the pilot and EoEMB logic, not the buffer,
decoder or release.

FEC code and syndrome
~~~~~~~~~~~~~~~~~~~~~

The code and its bit order are defined in *Zarasai-JRX interface* (FEC code).
Codeword bit ``c[j]`` is the coefficient of x^(2073 - j), so the first bit
received carries the highest degree. In the buffer, word bit ``w`` of the
multiblock's entry ``n`` (n = 0 to 15) is ``c[128n + w]``, and bit 0 is the
first received. The parity bits ``c[2048]`` to ``c[2073]`` are never stored.

The syndrome unit takes the scrambled payload of one word per cycle, with its
bits weighted as above, and keeps a 26-bit remainder:

- For the 16 payload words of a multiblock, ``A <- (A x^128 + W(x)) mod g(x)``.
  After the last word, ``A = m(x) mod g(x)`` is moved to a holding register and
  the accumulator starts on the next multiblock.
- A parity collector gathers ``h[0]`` to ``h[25]`` from the next multiblock's
  first 13 words, two bits a word. Counted from the multiblock's own first
  word, these are words 16 to 28.
- The syndrome is ``S = (x^26 A + p(x)) mod g(x)``, with p(x) built from the
  received parity. S is zero for a clean codeword.

Each step of the accumulator is a fixed XOR matrix of 26 outputs, each over
about 77 of its 154 inputs, which is seven XOR levels (about 1.8 ns at the slow
corner) and fits one cycle.

The last parity bit is in block 57, the second block of word 28. The syndrome
is therefore complete 58 blocks after the multiblock started, plus the
registers of the syndrome unit.

FEC decoder
~~~~~~~~~~~

The generator splits as g(x) = (x^17 + 1)(x^9 + x^4 + 1), and x^9 + x^4 + 1 is
primitive (x has order 511 modulo it). The code is a Fire code of period
17 x 511 = 8,687 that corrects one burst of up to 9 bits. For an error
e(x) = x^i B(x), with B(0) = 1 and B of degree 8 or less, the decoder works as
follows:

#. ``S1 = S mod (x^17 + 1)`` and ``S2 = S mod (x^9 + x^4 + 1)``.
#. Among the 17 rotations of S1 (S1 times x^(17 - r) modulo x^17 + 1, for
   r = 0 to 16), exactly one has bit 0 set and bits 9 to 16 clear when S comes
   from a burst. That rotation is B, and ``i mod 17 = r``.
#. ``i mod 511 = log(S2) - log(B)``, with discrete logarithms to base x in
   GF(2^9) modulo x^9 + x^4 + 1 (B has degree 8 or less, so it is its own
   residue).
#. ``i = (511 a + 8177 b) mod 8687``, with ``a = i mod 17`` and
   ``b = i mod 511`` (the Chinese remainder theorem).
#. The burst is accepted when ``i + deg B <= 2073``, so that it lies inside
   the codeword.

S = 0 is clean. A non-zero S with no valid rotation, with S2 = 0, or with a
burst that would reach before ``c[0]`` is uncorrectable. A short Python check
of these steps, run while this note was written, decoded 4,000 random bursts at
random positions exactly, and flagged every one of the 1,538 bursts that reach
before ``c[0]``.

The decision for a multiblock is written to its correction-table slot:

.. list-table::
   :header-rows: 1

   * - Field
     - Width
     - Meaning
   * - status
     - 2
     - clean, corrected or uncorrectable
   * - ``z``
     - 12
     - position of the last flipped bit, ``2073 - i``
   * - ``B``
     - 9
     - burst pattern, bit 0 always set

A corrected multiblock flips ``c[z - t]`` for every ``t`` with ``B[t]`` set.
A burst that lies only in the parity bits (``z - deg B >= 2048``) is counted
as corrected and changes no payload bit. An uncorrectable multiblock is passed
on unchanged.

The decoder makes one decision every 16 cycles, so it can reuse its tables and
adders over several cycles. It takes ``L_dec`` cycles (see RTL freeze),
counted from the write of word 28 of the multiblock (the word that
holds block 57) to the cycle in which the release controller records the
lane's report. We budget ``L_dec`` at no more than 16 cycles, one multiblock,
which puts every decision at most ``D = 28 + 16 = 44`` cycles after the
multiblock's first entry is written. The buffer alone would allow 98 (see
Buffer budget and lane skew).

Elastic buffer and read path
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The buffer is four ``RM_IHPSG13_2P_256x32_c2_bm_bist`` SRAMs side by side in
width, behind the ``jrx_sram_2p_256x32`` wrapper. One 256-entry by 128-bit
memory holds 512 blocks. Port A writes every cycle at the write address above,
and port B reads. SRAM 0 holds word bits 0 to 31, up to SRAM 3 with bits 96 to
127. The BIST inputs are tied off and ``A_DLY`` and ``B_DLY`` tied to 1, as the
datasheet requires.

The correction table has 16 slots, one per multiblock that the buffer holds.
For the entry about to be read, the 128-bit mask is built a cycle ahead from
the slot named by address bits 7 to 4. Bit ``w`` of word ``n`` is set when the
slot is corrected and ``0 <= z - (128n + w) <= 8`` with that bit of ``B`` set.
A burst touches at most two entries.

Port B reads only on an edge on which the data that it would return can
differ from what it holds, because the SRAM keeps its output between reads.
That is every edge while the lane runs, and while it is stopped an edge on
which the read address differs from the one that the SRAM took on the last
edge, an edge that writes the entry at the read address, and the edge after
such a write or after reset. The read data register therefore holds the same
word on every edge as with a read on every cycle. ``rel_run`` stays out of
the read enable, since it arrives late at the partition's north edge. The
mask register loads only while the new mask or the one that it holds can be
non-zero, that is while the word about to be read or the one before it lies
in a corrected slot and on the edge after, so it holds at zero between
corrections and its clock is gated.

The corrected word goes through the descrambler ``d[k] = s[k] ^ s[k-39] ^
s[k-58]``, with the last 58 corrected bits of the previous entry as history.
The lane output register then holds the 8 samples of the word, with sample
``s`` on ``out_data[16s +: 16]`` and the first received bit as its most
significant bit, so payload bit ``16s + b`` lands on ``out_data[16s + 15 - b]``.

Release and the armed state
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The lane keeps a start pointer, the entry of its newest extended-multiblock
start whose decision is made. It moves when the next decision of a start is
made, in the cycle in which ``sts_start`` pulses.

While ``rel_run`` is low and the lane is enabled, the lane is armed. It reads
the entry before its start pointer every cycle, so the descrambler history is
valid for the first released word without a priming command and without an
extra cycle. When ``rel_run`` rises, the lane reads from its start pointer and
then every following entry, one per cycle. When it falls, the lane stops
issuing reads and returns to the armed state. Reads already issued still
complete.

While the output runs, the lane reports an overrun (``sts_overrun``) when the
writer is about to write word 0 of the multiblock slot that the reader is
in, that is when it has lapped the reader and is 241 to 256 entries ahead. The
check works per slot because every multiblock starts on an entry whose low
four address bits are 0. Within the budgets
below this never happens in normal operation, and it can follow only a fault
upstream. An armed lane reports none, because its start pointer is refreshed
by every new start while it is locked and is not used while it is not.

Lane ports
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Edge
     - Function
   * - ``sd_data[131:0]``, ``sd_ready``
     - in
     - south
     - SerDes word and ready
   * - ``sd_reset``, ``sd_polarity``
     - out
     - south
     - SerDes requests, with ``sd_reset`` at 1 while the lane is in reset
   * - ``out_data[127:0]``
     - out
     - north
     - released samples, zero in reset
   * - ``rel_run``
     - in
     - north
     - release level from the top
   * - ``cfg_enable``, ``cfg_emb_len[2:0]``, ``cfg_polarity``, ``cfg_sd_reset``
     - in
     - north
     - configuration from the register block
   * - ``sts_header_lock``, ``sts_mb_lock``, ``sts_emb_lock``
     - out
     - north
     - lock levels
   * - ``sts_start``, ``sts_corrected``, ``sts_uncorrectable``, ``sts_overrun``
     - out
     - north
     - one-cycle event pulses
   * - ``scan_in[3:0]``, ``scan_out[3:0]``, ``scan_en``, ``test_mode``
     - in, out
     - north
     - four scan chains and test controls
   * - ``core_clk``, ``rst_n``
     - in
     - north
     - clock and asynchronous reset

The lane gates its own clock with one ``jrx_clock_gate`` at its root, enabled
by ``cfg_enable`` and forced open by ``scan_en``. The SRAMs are clocked behind
it.

Top
---

SYSREF and the LEMC
~~~~~~~~~~~~~~~~~~~

``sysref`` is sampled by two registers at the west pin, and a third register
keeps the previous sample for the edge detector. All three reset to 1, so a
SYSREF that is high when core reset ends is not taken as an edge. It must be
seen low first. The edge found between the second and third registers loads
the LEMC at the edge after, which is edge ``n + 2`` in the terms of *Zarasai-JRX
interface* (SYSREF and the LEMC).

The LEMC is a 7-bit counter that counts 0 to 16E - 1 and wraps. An LEMC-aligned
flag (``STATUS.LEMC_ALIGNED``) is cleared by core reset and by any write that
changes E, and set by the first accepted SYSREF edge after that, whatever
``REALIGN_EN`` holds. A release needs the flag set, so the output timing never
depends on when a reset ended or when E was written. A write that changes E
also stops the output and arms a new release. A SYSREF edge in the same cycle
as that write is ignored.

From release 1.2 every edge that the detector finds also sets
``EVENT.SYSREF_SEEN``, at the same edge as the LEMC would act on it. The bit
is set whatever the edge does: before the flag is set, in agreement, in
disagreement with either ``REALIGN_EN``, and in the cycle of an E write, where
the LEMC ignores it. Once the LEMC is aligned an edge that agrees sets no
other bit, so without this one software could not tell that SYSREF still
arrives. A SYSREF that is high when core reset ends sets nothing, for the
same reason as above.

Release controller
~~~~~~~~~~~~~~~~~~

The controller records, for each lane, the LEMC value in the cycle in which
the lane's ``sts_start`` pulse reaches it. That value is the lane's decision
phase, read as ``PHASE``. The report pipeline is the same for every lane, so
phase differences are the lanes' arrival skew.

Phases alone cannot show which lane is early, because they wrap every 16E
cycles. The programmed reference phase R settles it. Phases and the offset are
taken modulo 16E from R:

- ``d_l = (phase_l - R) mod 16E`` for each enabled lane,
- ``o = (O - R) mod 16E`` for the release offset O.

R is chosen at or before the earliest lane's decision and after the latest
lane's previous one. The spread ``sigma = max d_l - min d_l`` is then the true
skew, and the release lies in the window when ``o > max d_l`` (after every
decision of this extended multiblock) or ``o < min d_l`` (before every decision
of the next one). Counting the offsets, the window holds ``16E - 1 - sigma`` of
the 16E values. Equal values are excluded, so that no decision falls on the
release edge itself.

For example, with E = 2 (32 cycles) and phases 5, 9, 12 and 7 after R,
sigma = 7 and the window is o = 13 to 31 and o = 0 to 4, which is 24 offsets.

The window is checked one cycle ahead. In the check cycle, in which the LEMC
holds O - 2, the controller registers three results: the LEMC takes O two
edges later, every enabled lane has a valid phase, and the offset is in the
window of the phases, R, E and lane enables of that cycle. In the last cycle
these are combined with the LEMC aligned flag, the output stopped, every
enabled phase still valid, and no realignment or change of lanes or E. Then
``rel_run`` rises for all four lanes on the release edge (cycle 0) and every
lane starts from its start pointer. Outside the window ``EVENT.ALIGN_ERR`` is
set, nothing is released, and the check repeats when the LEMC next takes O.

We moved the check ahead for timing. With the check in the last cycle, the
top's setup sign-off at the slow corner had its worst path here, at a slack
of +0.026 ns. It ran from a phase register, which also drives long wires
across the 3.7 mm top, through the compares to the lane copies of
``rel_run``, 27 logic levels in all. The compares now end at the check
registers, and ``rel_run`` is a few gates behind them.

A report that arrives after the check cycle cannot make the check wrong. A
locked lane reports every 16E cycles on the same LEMC count, because its
multiblock counters run freely under lock and every load of the LEMC
invalidates all phases. A report of a valid lane therefore repeats the
checked phase. Only a lane's first report can change anything. When it
arrives after the check cycle, the phase was invalid there, so the release
waits one extended multiblock for it. It waits only once, because the next
report repeats the phase, so a lane whose phase lies just before O is never
put off again. A phase that is invalidated after the check cycle cancels the
release through the valid bits of the last cycle. *Zarasai-JRX interface*
(Release) lists the cases by edge.

``rel_run`` stays high until one of these stops the output:

- an accepted SYSREF edge that realigns the LEMC,
- an enabled lane losing lock,
- an overrun of an enabled lane,
- a write that changes ``CTRL.LANE_EN`` or ``LINK.EMB_LEN``.

A phase becomes invalid on any load of the LEMC, on a change of E and while
its lane is not locked. ``dac_valid`` is ``rel_run`` delayed by the six stages
of the release path, so it falls six edges after ``rel_run`` falls.

Lane enables
~~~~~~~~~~~~

A disabled lane is held in reset with its clock stopped. The top drives each
lane's ``rst_n`` from a register that is low while core reset is asserted or
the lane's ``LANE_EN`` bit is 0. When a lane is enabled, ``cfg_enable`` opens
its clock gate first and ``rst_n`` rises two cycles later, so the lane sees
clock edges under reset and starts with no lock or buffer state. A disable
asserts ``rst_n`` on the next edge. A disabled lane's slots read zero, and its
SerDes port registers hold their reset values, so it drives ``laneN_sd_reset``
high and ``laneN_sd_polarity`` low.

Every change of a lane enable stops the output and arms a new release. This
keeps a newly enabled lane from running unreleased while ``dac_valid`` is high,
and a re-enabled lane from playing out old samples.

Release latency
~~~~~~~~~~~~~~~

The release path is six registers from the release register to the converter
output, the same on every lane because the four lanes are one layout. It does
not depend on reset history or SYSREF phase.

.. list-table::
   :header-rows: 1

   * - Edge
     - Register that changes
     - Place
   * - 0
     - release register (``rel_run``) sets
     - top, release controller
   * - 1
     - read-issue registers drive the start address
     - lane, bands A and B
   * - 2
     - SRAM samples the address
     - lane SRAMs
   * - 3
     - read data register captures ``B_DOUT`` (5.32 ns after edge 2)
     - lane, at the SRAM pins
   * - 4
     - output register holds the corrected, descrambled word
     - lane, band A
   * - 5
     - bus station registers the word
     - top, over the lane's ``out_`` pins
   * - 6
     - converter output register, ``dac_valid`` high
     - top, north edge

Six of the seven allowed cycles are used. The armed lane's reads of the entry
before its start cost no cycle. The spare cycle is kept for a second bus
station, should flat timing need one.

Crossbar
~~~~~~~~

The crossbar maps 32 lane slots of 16 bits to 32 output slots in one registered
cycle, from the bus stations to the converter output registers. Each output
slot has a 5-bit select, so every input fans out to all 32 outputs. The
parameter ``XBAR_SLOTS`` (16 or 32) is the block's sizing parameter. At 16,
converter pairs switch together, and the delivered design has 32. Slot
numbering and the reset map are given in *Zarasai-JRX interface* (Samples).

Register writes reach 32 shadow selects inside the crossbar. The commit bit
copies all of them to the active selects on one cycle and then clears:

- While the output runs, the active selects change at the edge at which the
  bus stations take the first word of the next extended multiblock of the
  output, so that word is the first that the new selects map. The crossbar
  counts output words modulo 16E from the release, with a copy of E that
  loads only while no word enters the stations, so the words still on their
  way after a write of E stops the output are counted with the E of their
  release.
- While the output is stopped, the copy happens within 2 cycles. A commit that
  is pending when the output stops is copied then, so a commit never waits on
  a release.

The shadow selects, the active selects and each converter's 64 bits of the
converter output register are clocked through gates of their own
(``jrx_clock_gate``), which open on a select write, on the copy, and while a
lane slot or the register itself can be non-zero, and which are open
throughout a core reset. With every lane slot at zero the multiplexers give
zero, so the converter register holds its zeros while no lane drives a word.
Each bus station registers, beside its word, whether the word has a bit set,
and the converter gates' enable is the OR of those four bits and of a flag
that the converter register may hold a bit.

Register block
~~~~~~~~~~~~~~

The register block answers the port on ``reg_clk``. Every configuration and
status register lives in the core domain, with the map of *Zarasai-JRX
interface* (Registers). A request crosses to ``core_clk`` by a four-phase level
handshake:

- The register side holds address, write enable and write data in registers
  without reset, and raises its request level.
- The core side sees the level through a ``jrx_sync_2ff`` and performs the
  access on the next edge, where read data loads into a holding register
  without reset. It raises its acknowledge level one edge after the access.
- The acknowledge crosses back through a ``jrx_sync_2ff``, and the register
  side raises ``reg_ack``. The levels fall in the same order.

The holding registers never change while the other side can sample them, and
a reset of either domain alone never changes them. The register side learns of
a core reset through ``core_ready``, a ``jrx_sync_2ff`` on ``reg_clk`` fed by
``core_rst_n`` (Core reset alone). While it is low the register side completes
no transfer and raises no new request level. Its acknowledge synchronizer is
reset only by the register reset, to 1, so that after a register reset the
core counts as busy until its acknowledge is seen low.

The event bits are set by their hardware events and cleared where a write to
``EVENT`` has a 1, and an event wins over a clear at the same edge. In release
1.2 ``SYSREF_SEEN`` (bit 20) follows the same rule. Its set term is the edge
detector's output itself, ahead of the LEMC's classes, so it has no term in
the link events. It is 0 after core reset and keeps its value through a
register reset alone, like every core register.

Buffer budget and lane skew
---------------------------

Each lane writes one entry per cycle without pause, and while running reads one
per cycle, so the number of entries between writer and reader stays fixed from
the release on. The budget is the largest number of entries held at the
release, which must stay below 256.

Take a lane whose start entry is written in cycle ``t_w``. The release
controller records its decision at ``t_d = t_w + D``, with ``D <= 44``. The
window puts the release edge ``t_r`` within one extended multiblock after that,
``1 <= t_r - t_d <= 16E - 1``, whether the offset lies after every decision
(``o > max d_l``) or before the next ones (``o < min d_l``). The armed lane
last reads the entry before its start at edge ``t_r + 1``. That entry was
written at ``t_w - 1``, so it is at most ``D + 16E + 1`` cycles old when it is
last read, and this age is the worst occupancy. The writer returns to an entry
256 cycles after writing it, so the age must stay below 256.

Lane skew does not add to this. The early lane waits longest, but the window
ends before its next decision, so its wait for the release point already
contains the skew. Skew is limited by the window alone, which must keep at
least one offset, ``sigma <= 16E - 2`` cycles. That is always less than one
extended multiblock.

.. list-table::
   :header-rows: 1

   * - E
     - Extended multiblock (cycles)
     - Largest skew (cycles / blocks)
     - Worst occupancy (entries)
     - Spare (entries / blocks)
   * - 1
     - 16
     - 14 / 28
     - 61
     - 195 / 390
   * - 2
     - 32
     - 30 / 60
     - 77
     - 179 / 358
   * - 3
     - 48
     - 46 / 92
     - 93
     - 163 / 326
   * - 4
     - 64
     - 62 / 124
     - 109
     - 147 / 294
   * - 5
     - 80
     - 78 / 156
     - 125
     - 131 / 262
   * - 6
     - 96
     - 94 / 188
     - 141
     - 115 / 230
   * - 7
     - 112
     - 110 / 220
     - 157
     - 99 / 198
   * - 8
     - 128
     - 126 / 252
     - 173
     - 83 / 166

At E = 8 the buffer holds one extended multiblock (256 blocks), the decision
(88 blocks) and the priming entry, and leaves 166 blocks spare. ``D`` could
grow to 126 cycles (``L_dec`` to 98) before the age reached 255 at E = 8, so
the 16-cycle budget for ``L_dec`` leaves room.

The correction table is reused every 256 entries. A slot is rewritten
``256 + D`` cycles after its multiblock's first entry was written, while the
last entry of that multiblock is read at most ``15 + D + 16E + 2`` cycles after
it. The slot is therefore always read before it is rewritten.

Resets
------

``core_rst_n`` and ``reg_rst_n`` are asserted asynchronously and released
through a ``jrx_reset_sync`` in their own domain. The top distributes the
synchronized core reset to each lane's ``rst_n`` through a register per lane,
which is itself reset asynchronously, so assertion reaches every lane at once.
The lanes stay in reset afterwards, because a core reset clears ``LANE_EN``.
In shift mode (``test_mode`` = 1) the synchronizers hold the resets inactive,
so scan shift never resets a flop. SRAM contents are never reset.

Core reset alone
~~~~~~~~~~~~~~~~

Every core register returns to its reset value, the configuration included.
``LANE_EN`` clears, so all lanes are held in reset with their clocks stopped.
The LEMC restarts and its aligned flag clears. The SYSREF registers go to 1.
The release stops, ``dac_valid`` and ``dac_data`` go to 0, and the crossbar
takes its reset map.

The register side sees the core reset only through a ``jrx_sync_2ff`` on
``reg_clk`` (``core_ready``), so its acknowledge, read data and request level
all decide on the same sampled value at every edge, and none of them samples
the reset's asynchronous edge. The reset path into that synchronizer is
bounded to one core period, so its first stage samples the reset at the first
or second ``reg_clk`` edge after ``core_rst_n`` falls, and ``core_ready`` is
low at the third edge at the latest.

Until then the register side can still acknowledge a transfer that the core
performed before the reset, whose acknowledge was already in the acknowledge
synchronizer. That acknowledge rises at one of the first three ``reg_clk``
edges after ``core_rst_n`` falls. The reset undoes such a write, unless the
request level is still high when the core leaves reset, in which case the
core performs the write again. A read acknowledged in this way returns the
value from before the reset, for three reasons:

- ``rd_hold`` has no reset and loads only on an access. The core side's
  access term is the AND of the synchronized request and ``acc_armed``, a
  flop that loads the request's complement, and the reset clears both. Its
  assertion can therefore end an access but never start one, in whatever
  order it reaches the two.
- The acknowledge level rises one edge after the access, from ``acc_done``,
  and only if the reset has reached neither ``acc_done`` nor ``ack_level`` by
  then.
- No core flop sees the reset before the output of ``u_core_reset`` falls,
  and from there the reset tree reaches ``acc_done`` and ``ack_level`` within
  one core period less 0.5 ns, a margin for their recovery window. An
  acknowledged access therefore came before the reset reached any register
  that it could read, whatever order the reset reaches those registers, the
  port's flops and the register side's view in. ``make reset-reach`` and
  ``make l2-reset-reach`` measure the bound on the routed tops at both
  corners.

Because the acknowledge level waits one ``core_clk`` cycle after the access
edge, the worst case from ``reg_req`` to ``reg_ack`` is: at most one ``reg_clk`` cycle to
sample ``reg_req``, four ``core_clk`` cycles to the access edge (the fourth
edge if the first sample of the request level goes metastable), one more to
the acknowledge level, and four ``reg_clk`` cycles through the acknowledge
synchronizer to ``reg_ack``. That is 5 ``reg_clk`` plus 5 ``core_clk``
cycles, within the interface's 6 ``reg_clk`` plus 4 ``core_clk`` cycles
because a ``core_clk`` cycle is shorter than a ``reg_clk`` cycle.

Every other request that is in flight or that arrives during the reset is held
and forwarded once the core is out of reset. The access is then performed on
the reset state and acknowledged, and a read returns a value from after the
reset. A write that was performed before the reset is performed again. The
core's acknowledge level drops when the reset asserts, and a reset of the
minimum length lasts until that low has passed the register side's
acknowledge synchronizer. An acknowledge from before the reset is therefore
never taken for the new one.

Register reset alone
~~~~~~~~~~~~~~~~~~~~

Only the register side returns to idle, with ``reg_ack`` and its request level
low. The core, the configuration and the output are unaffected. A transfer cut
by the reset is never acknowledged. Because the holding registers keep their
values, the core performs it whole or not at all, and never with a mixture of
old and new address or data. After the reset the register side treats the
core as busy until a sample of the core's acknowledge, taken after the reset,
has passed its synchronizer and shows idle. By then the core has
seen the request level low and finished or dropped the cut transfer. The next
request is accepted within 6 ``reg_clk`` plus 4 ``core_clk`` cycles of the
reset ending.

Minimum length
~~~~~~~~~~~~~~

Assertion is asynchronous in both domains, so any pulse that reaches the flops
of its own domain resets them. The length is set by the crossings:

- Core reset. The core's acknowledge level drops at once, but the register
  side's acknowledge synchronizer keeps its contents. A stale acknowledge must
  leave both stages before ``core_ready`` rises again. Flushing takes up to
  three ``reg_clk`` edges after assertion (two stages and one for a first
  stage that goes metastable on the edge at which the level changes).
  ``core_ready`` passes through the same two stages, so it rises no earlier
  than the second ``reg_clk`` edge after ``core_rst_n`` rises, and its first
  stage must sample the reset low at least once. The reset must therefore
  last at least two ``reg_clk`` periods.
- Register reset. The request level drops at once, and the core must sample it
  low to finish or drop a cut transfer, which takes three ``core_clk`` edges.
  The register side then waits for a fresh idle acknowledge, which comes only
  after the core has done so, so the register reset needs no length of its
  own.

*Zarasai-JRX interface* (Resets) states three ``reg_clk`` periods for both
resets, which keeps one period of margin over the core reset's need:

.. list-table::
   :header-rows: 1

   * - Mode
     - Needed
     - Stated
     - In ``core_clk`` cycles
   * - func
     - 40 ns (2 x 20 ns)
     - 60 ns (3 x 20 ns)
     - 8 (7.5 ns)
   * - shift
     - 80 ns (2 x 40 ns)
     - 120 ns (3 x 40 ns)
     - 3 (40 ns)

In shift mode the resets are held inactive inside the block, and
``core_ready`` shifts with the register side's chain. The shift figure matters
only for a reset applied with ``test_mode`` low at the shift clock rate.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - ``func`` period
     - ``shift`` period
     - Setup / hold uncertainty
     - Registers
   * - ``core_clk``
     - 6.667 ns (150 MHz grade) or 7.5 ns (133.33 MHz grade)
     - 40 ns
     - 0.25 / 0.05 ns
     - lanes, SYSREF, LEMC, release, crossbar, all registers
   * - ``reg_clk``
     - 20 ns
     - 40 ns
     - 0.6 / 0.05 ns
     - register side of the port

The two clocks are asynchronous to each other. The modes are ``func`` and
``shift`` (``scan_en`` = 1, ``test_mode`` = 1, both clocks at 25 MHz). There is
no at-speed capture mode. Each lane has one clock gate (``sg13g2_slgcp_1``
inside ``jrx_clock_gate``) at its root, with its test enable on ``scan_en``.
Behind it, synthesis puts the lane's registers that have an enable, in groups
of eight bits or more, behind 74 more gates of the same cell. At the top the
crossbar has 10 gates in its RTL (above), and synthesis adds 7 on ``reg_clk``.
The layout copies each select gate until each copy's registers lie within
500 um, one crossbar column, which gives 23 gates on ``core_clk``. The test
enable of every gate is on ``scan_en``, so shift mode clocks every flop.
Crossings between the clocks exist only in the register block, through the
synchronizer wrappers.

Speed grades
~~~~~~~~~~~~

One layout serves both grades. The flow closes it at 150 MHz, and the
constraints take the grade from ``SPEED_GRADE`` in the environment (150, the
default, or 133), so that a timer checks the same layout at either period.
Only the core clock's functional period and the bounds of one core period
(the register-port crossings and the asynchronous resets) follow the grade.
The port budgets are absolute times from the mean clock arrival, and the
SerDes retiming FIFO hands over at a fixed time, so they do not move. The
uncertainties, derates, corners, the register port at 50 MHz and scan shift
at 25 MHz are the same in both grades.

At 150 MHz the SerDes inputs leave the partition 6.667 - 0.25 - 5.2 =
1.217 ns for the port cell, the wire and the register's setup, against
2.05 ns at 133.33 MHz. The port cell alone takes about 0.64 ns and the scan
register's setup 0.34 ns, so the port register must stand at its port cell
with nothing else in front: after global placement the flow moves each
SerDes port register beside its port cell (Port cells, below). Every other
path is closed at 150 MHz by synthesis and repair at that period
(runs/grade-150-1.rst). Sign-off judges the 150 MHz grade, and flat timing
of the same layout is also run at 7.5 ns.

The testbench runs at each grade's period. Sign-off runs it at 6.667 ns,
and ``make signoff`` runs it again at 7.5 ns and across phases and
frequencies of the register clock (*Zarasai-JRX verification*, Speed
grades).

Clock insertion
~~~~~~~~~~~~~~~

The partition's tree runs from its ``core_clk`` pin through the clock gate to
about 1,800 flops and 8 SRAM clock pins. The kit's fanout limit of 8 holds on
clock nets too, so the tree needs four buffer levels to reach the sinks
(8^4 = 4,096 at most) and one more at the root. The gate sits in the pin strip
under the clock pin at the north edge, and the registers of the south region
lie about 880 um south of it, beyond four SRAMs, so the tree builder may add
up to two buffers to bring the clock down the side columns. Five to seven
buffers of about 0.17 ns each at the slow corner with their wire, and about
0.2 ns in the gate, give 1.05 to 1.4 ns; the target stays at about 1.3 ns at
the slow corner, from the partition's pin to the mean arrival at its
registers. The routed partition measures 1.36 ns slow and 0.61 ns fast (run
top-route-4); earlier layouts of the same outline came out between 1.18 and
1.74 ns, by the depth of the tree that the builder chose. Release 2.0
measures 1.35 ns slow and 0.59 ns fast. At 150 MHz the depth matters for
``cfg_enable``, whose budget counts from the mean but which the clock gate
checks at the tree's root: a layout with 1.85 ns of insertion missed that
check by 0.23 ns (runs/grade-150-1.rst). The value that the top uses is
taken from the partition's own timing view of each corner.

Release 2.2 adds clock gates behind the root gate. The tree is built on the
root gate's output and on every gated net, and the builder is kept from
balancing the gated branches against the rest: balanced, the tree came to
1.86 ns, and the root gate's enable missed by 0.41 ns. Each gate is placed at
the centre of its registers before the tree is built. A gated register then
sees the clock after its gate and the gate's own buffer, about 0.3 ns after
an ungated one. The routed partition measures a mean of 1.41 ns slow and
0.62 ns fast over its flops, with the registers from 1.28 to 1.83 ns at the
slow corner (the latest are the decoder's result registers, whose gate
serves both band B and the south region). The timing view gives only the
earliest and latest arrival, whose midpoint lies 0.15 ns after the mean at
the slow corner and 0.06 ns at the fast one, so the flow writes the mean's
distance from that midpoint beside each corner's view (``jrx_lane_CORNER.mean``)
and the top balances the partitions' clock pins on the midpoint moved by it.
The top's tree drives its sink clusters with ``sg13g2_buf_4``, and puts the
gates that it hangs on the ``reg_clk`` port behind one buffer, for the
kit's fanout limit.

The top's tree delivers each partition's ``core_clk`` pin 1.3 ns before the
mean arrival at the top's own registers, so the flops of both levels share one
mean in the flat design. The top's registers reach 1.95 mm east and west from
the clock pin at the north centre, and its tree needs about 2.1 ns of
insertion. The partition pins then see the clock at about 0.8 ns, which a
buffered route of 1.75 mm to the outer partitions allows.

Timing budgets
--------------

Every budget counts from the mean clock arrival at the level's registers,
each flop's arrival taken midway between early and late, with the SRAMs and
the clock gate left out. A timer counts a budget from that mean as a number.
Given a register near the mean as a reference pin instead, a timer takes that
register's early or late arrival, which lay up to 0.19 ns from the mean on
the SerDes outputs (runs/correlation-1.rst). Port registers must sit within
the sign-off skew limit of that mean (2% of the period or 300 ps, 3% or
500 ps with macros). At 6.667 ns with 0.25 ns of setup
uncertainty, 6.417 ns are shared between the two sides of each boundary
(7.25 ns at 7.5 ns). The tables give the 150 MHz figures, and each side's
share grows by 0.833 ns at 133.33 MHz.

Top ports
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Interface
     - Outside delay
     - Left inside
     - Consequence
   * - SerDes data in, control out
     - 4.9 ns
     - 1.517 ns
     - port registers in the partition beside the port cells at the south
       pins, nothing else in front
   * - Converter bus out
     - 3.4 ns
     - 3.017 ns
     - output registers under the north pins
   * - SYSREF in
     - 3.0 ns
     - 3.417 ns
     - first SYSREF register at the west pin
   * - Register port in and out
     - 9 ns
     - 10.4 ns (20 ns clock, 0.6 ns uncertainty)
     - register side at the west end

Partition ports
~~~~~~~~~~~~~~~

One set of budgets holds for all four positions, since the four partitions are
one layout. A partition's input budget is the time its pin may be reached after
the mean clock edge, and its output budget is the time the outside needs before
the next edge.

.. list-table::
   :header-rows: 1

   * - Ports
     - Budget
     - Partition's share
     - Top's share
   * - ``sd_`` in
     - 5.2 ns input
     - 1.217 ns, pin to port register
     - 0.3 ns, port buffer and about 30 um of wire
   * - ``sd_`` out
     - 5.2 ns output
     - 1.217 ns, clock to pin
     - 0.3 ns, wire and port buffer
   * - ``out_``
     - 4.5 ns output
     - 1.917 ns, band A to the north pins
     - 4.5 ns, to the bus station over the lane's pins
   * - ``rel_``, ``cfg_``, ``rst_n``
     - 4.5 ns input
     - 1.917 ns, north pins to the first register (recovery for ``rst_n``)
     - 4.5 ns from the top's register
   * - ``sts_``
     - 4.5 ns output
     - 1.917 ns, clock to pin
     - 4.5 ns to the release controller and register block
   * - ``scan_``, ``scan_en``, ``test_mode``
     - 20 ns in and out, ``shift`` only
     - half the 40 ns shift period
     - half the shift period

The ``sd_`` budget is the SerDes' 4.9 ns plus the top's 0.3 ns, and the
partition keeps 6.417 - 5.2 = 1.217 ns. For ``out_``, 1.917 ns pays for the
clock-to-output of the band A register (about 0.45 ns) and a buffered route of
about 0.6 mm across band A and up a side column. The top keeps 4.5 ns, about
4.1 ns after the bus station's setup and the 5% derate, for up to 2.2 mm of
buffered wire from the outer lanes. The ``rel_`` and ``cfg_`` nets come from
the strip. The longest runs from the register block at the west end to lane 3,
about 3.4 mm, which 4.5 ns allows with buffering. Flat timing across both
levels with extracted parasitics is the final judge of all of these.

Partition timing view
~~~~~~~~~~~~~~~~~~~~~

The partition's timing view at each corner must give, on every path between
the top and a partition in every instance, both modes and both corners, a
slack that is never larger than flat timing's and at most 30 ps smaller. Its
tables, written by the router from the partition's own session, come within
0.6 ps of flat timing on either side once the port cells stand at the pins.
Each view therefore carries a guard band of 2 ps: every setup and hold
constraint grows by 2 ps, and of the early and late arcs that it gives for
each clock-to-output or through path, the early one comes 2 ps earlier and
the late one 2 ps later. ``make model-vs-flat`` compares the two.

Inside paths
~~~~~~~~~~~~

- The SRAM read path has 6.417 - 5.32 = 1.10 ns after the access, about
  0.5 ns after setup and the 5% derate, so the read data register sits at the
  SRAM pins with no logic in front. The registers of SRAMs 2 and 3 stand in
  band A, and their wire takes most of that.
- From the read data register to the output register, the mask XOR and the
  descrambler are three XOR levels (about 0.75 ns). From band B this path
  runs about 0.6 mm through a side column.
- The crossbar cycle is a 32-to-1 multiplexer per output bit (two mux4 levels
  and a mux2, about 1.5 ns), the fanout of each input to 32 outputs, and up to
  1.95 mm of wire to the output register, about 3.5 ns of 6.417.

Floorplan
---------

Top floorplan
~~~~~~~~~~~~~

The top is about 3,900 by 1,370 um (2.85:1):

- Width: four partitions of 930 um, three channels of 40 um and 30 um at
  each end, 4 x 930 + 3 x 40 + 2 x 30 = 3,900 um.
- Height: 20 um at the south edge for the SerDes port buffers, 1,030 um of
  partition, a 20 um channel and a 300 um strip, 1,370 um in all.

The partitions stand along the south edge in lane order, lane 0 at the west,
each under its own SerDes pins. The strip above them holds the top logic. The
bus stations and the crossbar sit in the middle of the strip, the converter
output registers along the north edge, each converter's in a band of its own
under its pins, and the register block and the SYSREF logic at the west end
next to their pins. The outer lanes'
128-bit buses run along the strip to the centre and never cross a partition.

At the crossbar's centre line at least 512 nets cross from east to west, on
Metal3 and Metal5 only, since TopMetal1 runs north to south. Counted at the
platform's track pitch of 0.48 um (the technology allows 0.42 um), 300 um give
2 x 625 = 1,250 tracks. The crossing nets take 41% of them, and about 43 to 58%
with the local wiring.

The top holds about 17,000 cells. At an average of about 20 um2 they take
about 340,000 um2 of the strip's 1,170,000 um2 (29%), so the strip is sized by
its tracks, not its cells.

As routed, the top follows the partition's outline: 3,728.16 by 1,273.86 um
(2.93:1) with channels of 39.84 um on the 887.04 by 929.88 um partition, and a
strip of 303 um. The
crossbar is split into eight columns, one per converter under its own pins,
because the packed crossbar overflowed global routing five times more (run
top-place-1). Each lane's bus station then moved from the centre to a band
over that lane's ``out_`` pins, with trunks from each station bit along the
strip to the columns: the outer lanes' buses no longer ran to the centre
beside the trunks, and the overflow fell from 1,101 gcell edges to 9 (run
top-route-1, design review R3-2). The 128-bit buses now stay within their own
lane's width, and the long wires are the trunks, which start at a register.

Partition floorplan
~~~~~~~~~~~~~~~~~~~

Each partition is about 930 by 1,030 um. The four SRAMs, each 702.83 by
136.97 um, form one column in the middle, in two facing pairs with their pins
(all on the bottom edge in R0, on Metal2) facing a logic band. From the north:

.. list-table::
   :header-rows: 1

   * - Band
     - Height (um)
     - Contents
   * - Pin strip
     - 30
     - north pins and their buffers
   * - Halo
     - 10
     - none
   * - SRAM 0, R0
     - 136.97
     - pins face band A
   * - Band A
     - 100
     - read and write registers of SRAMs 0 and 1, correction mask,
       descrambler, output register, read control
   * - SRAM 1, MX
     - 136.97
     - pins face band A
   * - Gap
     - 10
     - none, SRAMs back to back
   * - SRAM 2, R0
     - 136.97
     - pins face band B
   * - Band B
     - 130
     - read and write registers of SRAMs 2 and 3, FEC decoder, correction
       table
   * - SRAM 3, MX
     - 136.97
     - pins face band B
   * - Halo
     - 10
     - none
   * - South region
     - 192
     - port registers at the edge, gearbox, locks and alignment, write
       control

The side columns beside the SRAMs are (930 - 702.83) / 2 - 10 = 103.6 um wide
after a 10 um halo. They carry all north-south signals: write data up to bands
A and B, read data from band B to band A, and the output bus to the north pins.
Each column has about 200 such nets against about 430 tracks on Metal2 and
Metal4 (0.48 um pitch). The columns also hold logic. The syndrome unit sits
beside SRAM 3, between the south region that feeds it and band B where the
decoder takes its syndrome. No signal route crosses an SRAM, because the SRAMs
block Metal1 to Metal4 and Metal5 over them carries the grid.

In the layout the columns' own cells take the same vertical tracks on
Metal2 and Metal4 as these buses, so global placement holds the columns
beside the SRAMs near 58% density while the bands take about 63% (Area,
below).

Halos are about 10 um on the SRAM edges without pins, and none on the pin
edges, so that the read and write registers sit at the pins. They are set in
the floorplan script rather than left at the platform's 40 um.

Area
~~~~

The core is 930 x 1,030 = 957,900 um2 and the four SRAMs take
4 x 96,266.6 = 385,067 um2, which leaves 572,833 um2. At 52% utilization that
holds 297,900 um2 of standard cells, about 21 um2 a cell for the 14,000-cell
estimate. A lane is flop-heavy (the scan flop with reset is 63.5 um2), which
sets the average.

Each region is sized for at most 70% local density. A uniform 52% would not
fit, because the write path crowds the south region while the columns are kept
light for routing. The split below is an estimate by unit, made before the
first synthesis:

.. list-table::
   :header-rows: 1

   * - Region
     - Area (um2)
     - Cells (um2)
     - Density
   * - Pin strip
     - 27,900
     - 5,000
     - 18%
   * - Columns beside SRAM 0
     - 30,400
     - 4,000
     - 13%
   * - Band A
     - 93,000
     - 54,000
     - 58%
   * - Columns beside SRAMs 1 and 2
     - 58,800
     - 8,000
     - 14%
   * - Band B
     - 120,900
     - 84,000
     - 69%
   * - Columns beside SRAM 3 (syndrome)
     - 30,400
     - 21,000
     - 69%
   * - South region
     - 178,700
     - 122,000
     - 68%
   * - Total
     - 540,100
     - 298,000
     - 55% (52% of core less macros)

The columns beside SRAMs 1 and 2 stay light for the north-south buses, and
are where band B or the south region can spill first. Utilization is measured
by the project's own script as standard-cell area (buffers and clock tree
included, fill, decap and taps excluded) over core area less macro area.
Channels between partitions, skew and insertion delay are measured by the
project's own scripts as well.

As routed (run top-route-4) the partition is 887.04 by 929.88 um. Routing,
not cells, set the side columns at 82 um (at 66 um global routing overflowed
625 edges), band B at 114.8 um and the south region at 98.4 um.

Utilization is checked on the routed partition against the 52% of the
targets, with the spare cells counted. It may not fall under 45% either,
because at that point the cells would need an eighth less core than the
outline gives, and the outline would be drawn again rather than left with
empty rows. In release 1.4 the standard cells took 212,873 um2 of the
401,367 um2 left by the SRAMs (53.04%). Release 1.5 takes 205,744 um2
(51.26% with the 1,575 um2 of spare cells, 50.87% without them) in the same
outline, and every region stays under 70% after routing (runs/area-1.rst,
runs/area-recovery-1.rst). Release 2.0, closed at 150 MHz, takes
205,591 um2 (51.22%, 50.83% without the spares). Three changes of the flow
account for the drop from 1.4:

- Tie cells at the SRAMs. Each SRAM has 256 tied pins: the test inputs, the
  read port's write data and byte masks, the write port's byte masks, the
  enables of the unused directions and the delay selects. Placement repair
  gave every one a tie cell of its own (1,024 cells, 7,434 um2). The pins
  that the SRAM ignores while its test enable and the read port's write
  enable are low (214 an SRAM) now share tie cells, at most eight neighbours
  within 30 um along the pin edge, and a glitch coupled onto them changes
  nothing. The test enables and clocks, the read enable of the write port,
  the write enable of the read port, the delay selects and the write port's
  byte masks keep a tie cell each. This leaves 276 tie cells at the SRAMs.
- Density of the side columns. The columns carry the north-south buses on
  Metal2 and Metal4, and their own cells' nets use the same vertical tracks.
  A partial blockage over each column beside the SRAMs holds its density
  near 58% in global placement (60% after routing), where it was 64%, and is
  removed before detailed placement.
- Power recovery. Before the final global route the setup slack over the
  routed setup margin (0.1 ns) is given back, by smaller cells and fewer
  buffers on paths that have it.

Pins
~~~~

- Partition: ``sd_`` ports on the south edge, under the south region. All
  other ports on the north edge, with ``out_data[63:0]`` above the west column
  and ``out_data[127:64]`` above the east column, which carry them, and the
  clock, reset, configuration, release, status and scan pins between them.
  ``core_clk`` is at the centre of the north edge.
- Top: the lane ports on the south edge under their partitions, the converter
  bus on the north edge in channel order from west to east, ``core_clk`` at
  the north centre, and SYSREF, the register port, ``reg_clk``, the resets and
  the test ports on the west edge within the strip.

Pin orders are listed in *Zarasai-JRX integration notes*.

Port cells
~~~~~~~~~~

Every partition port but ``core_clk`` meets exactly one cell placed at its
pin. An input pin drives that cell's input and nothing else, and an output
pin is driven by that cell's output alone. The partition's timing view then
describes each boundary net as what it is, one small pin.

.. list-table::
   :header-rows: 1

   * - Ports
     - Cell
     - Reason
   * - ``sd_data``, ``sd_ready``
     - ``sg13g2_dlygate4sd3_1``
     - the inputs may change 0.15 ns before the mean clock edge, so their
       port registers need about 0.3 ns of delay in front at the fast corner,
       and the port cell is the first of it
   * - other inputs
     - ``sg13g2_buf_2``
     - they fan out to many registers behind the cell
   * - outputs
     - ``sg13g2_buf_2``
     - drives the 20 fF that the partition's constraints load each output
       with

The view's input capacitance is the cell's (1.6 fF for the delay, 2.5 fF for
the buffer) with the few microns of wire to it, 2.8 to 4.3 fF at the slow
corner. The cells and the nets between them and the pins are kept from
repair, so that hold delay and resizing go behind them. ``core_clk`` drives
the partition's clock gate, which is fixed in the pin strip under the pin and
is the root of the tree.

The register behind each SerDes port cell (and the inverter in front of
``sd_reset``) is moved beside the cell after global placement and legalized
there. Placed by the placer alone, ``sd_polarity``'s register stood 680 um
from its pin, and the inputs' registers far enough from theirs that repair
buffered the wire and added hold delay, which 150 MHz cannot pay for. With
the register at the cell, the port cell's delay covers the inputs' hold at
the fast corner and no hold cell is added.

The input or output pin of the cell must lie within 30 um of the port's pin,
counted as horizontal plus vertical distance between the pin centres. The
view times the wire behind the pin from an ideal edge and gives the outside a
lumped capacitance, where flat timing sees a resistive line. At 30 um on
Metal2 that wire has about 76 ohm and 5 fF, so its own delay is about 0.4 ps
and it shields nothing from the top's driver, whose output resistance is in
the kilohms. The release 1.3 partition, whose first cells lay up to 616 um
from the pins, was up to 0.028 ns kinder than flat, and under 50 um at most
1 ps. The north pins stand 11.34 um from the first row, so 30 um leaves about
four rows for the cells of the ``out_data`` pins, which are 1.44 um apart.
``make partition-checks`` measures every pin on the routed partition.

Power grid
----------

Partitions route signals on Metal1 to Metal5 and use Metal5 and TopMetal1 for
their grid:

- Metal1 rails along the rows. - TopMetal1 vertical straps, one VDD and VSS pair
  every 100 um, 5 um wide, with via stacks down to every rail they cross. These
  straps are the partition's supply pins. - Metal5 horizontal straps over the
  SRAM rows only, 3 um wide, one pair about every 20 um, crossing the SRAMs'
  Metal4 supply pins (``VDD!``, ``VDDARRAY!`` and ``VSS!``) and joined to
  TopMetal1. ``VDD!`` and ``VDDARRAY!`` both connect to VDD. Keeping Metal5
  straps off the bands and the south region leaves Metal5 there for signals.

The top routes signals up to TopMetal1 and adds TopMetal2 horizontal straps
over the whole die, one pair every 100 um, 10 um wide. Where they cross a
partition's TopMetal1 pins they join them with TopVia2 arrays (the macro grid).
In the strip the top has its own Metal1 rails and TopMetal1 straps, one pair
about every 150 um, which keeps the via stacks from blocking many of the
crossbar's Metal3 and Metal5 tracks.

Static IR drop is shared as 1.5% per rail in a partition, from its TopMetal1
pins down, and 1.5% at the top, from its TopMetal2 pins to the partition pins
and its own cells, because the drops add. At the typical corner's 1.20 V each
share is 18 mV.

The estimate below shows that both shares are met with a wide margin, so the
strap pitches are set by routing and by the SRAM pins, not by drop. The SRAM
energies are from their typical Liberty, with a write and a read every cycle
in each SRAM. The logic figures are estimates from cell counts and an activity
of 0.25.

.. list-table::
   :header-rows: 1

   * - Load
     - Power
     - Current at 1.20 V
   * - Four SRAMs of a lane (33.4 pJ write, 26.0 pJ read, each cycle)
     - 31.7 mW
     - 26 mA
   * - Lane logic and clock tree
     - about 15 mW
     - 13 mA
   * - One partition
     - about 47 mW
     - 39 mA
   * - Top logic, buses and clock tree
     - about 40 mW
     - 33 mA
   * - Block
     - about 230 mW
     - 190 mA

A Metal1 rail at 70% local density, fed by stacks 100 um apart, drops about
0.05 mV. A Metal5 strap over an SRAM carries about 1 mA and drops under
0.1 mV between TopMetal1 straps. Both are far inside 18 mV. The larger drop
lies along the TopMetal2 straps if the chip feeds them only at their west and
east ends (about 10 mV at mid-die for 190 mA), which belongs to the chip's
budget, since sign-off feeds the block over its pins.

Scan
----

Scan is full, with chains that stay within one partition and one clock domain
and never end on a synchronizer's first stage. Shift runs at 25 MHz.

.. list-table::
   :header-rows: 1

   * - Chains
     - Ports
     - Domain
     - Flops (estimate)
   * - Lane ``l``, four chains
     - ``scan_in[4l +: 4]``, ``scan_out[4l +: 4]``
     - lane ``core_clk``
     - about 620 each
   * - Top core, three chains
     - ``scan_in[18:16]``, ``scan_out[18:16]``
     - ``core_clk``
     - about 550 each
   * - Top register side, one chain
     - ``scan_in[19]``, ``scan_out[19]``
     - ``reg_clk``
     - about 90

A load therefore takes about 620 shift cycles (25 us). Each lane's chains reach
its north scan pins from the west-edge ports through the strip. The clock gates
open on ``scan_en``, and ``test_mode`` holds every reset inactive. The scan
outputs are low in functional mode.

Spare cells
-----------

Both levels carry spare cells in their base layers, so that a later logic
change can be made in metal alone. They stand in islands beside the logic
that is most likely to change, each island placed at the median position of
that logic's cells after global placement. An island that would fall in a
band between SRAMs goes to the side column at the same height instead,
because the bands are sized for 70% and have no room for it.

.. list-table::
   :header-rows: 1

   * - Level
     - Island
     - Beside
   * - Lane
     - ``link``
     - sync-header lock, multiblock alignment, extended-multiblock lock
   * - Lane
     - ``fec``
     - the decoder's status and decision registers
   * - Lane
     - ``write``
     - the write pointer and the start tracker
   * - Lane
     - ``read``
     - the read address and the release state of the read side
   * - Top
     - ``registers``
     - the register port
   * - Top
     - ``events``
     - the event and status registers
   * - Top
     - ``release``
     - the release controller's check and release registers
   * - Top
     - ``sysref``
     - SYSREF capture and the aligned flag

Each island holds the same 19 cells: four ``sg13g2_dfrbp_1`` flops with
reset, two ``mux2_1``, two ``xor2_1``, three ``nand2_1``, three ``nor2_1``,
one ``a21oi_1``, one ``o21ai_1``, two ``inv_1`` and one ``buf_2``. With them
a change can add two register bits with enable and reset (flop and
multiplexer) and a two-bit counter (two flops, an inverter and an XOR), or a
few gates in a changed condition. Five ``sg13g2_tielo`` cells tie the inputs,
at most eight pins each because of the kit's fanout limit. An island takes
394 um2, so each level carries 96 spare cells of 1,575 um2.

Every input of a spare is tied low and every output is left open. The flops
are the exception at their clock pin, which joins the clock of the island's
own registers (the lane's gated clock, the top's ``core_clk`` or, at the
register port, ``reg_clk``). The tree then balances them with their
neighbours, so that a metal-only change can use a flop without a new clock
branch, and the sign-off, which accepts no register without a clock in some
mode, times them. With the reset tied low a spare flop holds 0, so the
four-state check and scan shift see no unknown value. The spares join no
scan chain, because they carry no function until a change wires them in,
and they are the only registers that stay off the chains. Scan shift in
``make checks`` fails on any other register that is on no chain, so a change
that uses a spare flop must put it on a chain. The sign-off's structure check passes with them and needs no
entry for them. The names start with ``spare_`` (instances ``spare_ISLAND_NN_CELL``,
ties ``spare_ISLAND_tieNN`` and tie nets ``spare_ISLAND_lowNN``), which a
metal-only change uses to find them.

The utilization of the partition counts the spares, and the partition
checks print it without them as well. The outlines keep the goals of the
specification.

Release 1.4 lays both levels out again and places the spares afresh at
their full count. Release 1.2 had used seven of the top's spares for
``EVENT.SYSREF_SEEN``, which is now part of the RTL (RTL freeze, below).

Two-lane derivative
-------------------

A 4-channel DAC of the same family takes a link of two lanes (L = 2, M = 4).
Its top level ``jrx_top_l2`` places two copies of the released lane
partition, ``u_lane0`` and ``u_lane1``. They are the routed ``jrx_lane`` of
release 2.2 with its GDS, abstract and timing views, and the partition is not
built again for them. The top's units are those of ``jrx_top``, built with
the lane-count parameter ``LANES`` at 2 (RTL freeze, below). What is seen at
the derivative's ports and in its registers is given in *Zarasai-JRX
interface* (Two-lane derivative). Its level, clock, mode and port names are
fixed, because its locked limits use them.

Function
~~~~~~~~

SYSREF capture, the LEMC, the release controller and the register block work
as in the full link, over two lanes. The release controller checks the window
against the phases of the two lanes and drives two copies of ``rel_run``. The
sample bus is ``dac_data[255:0]`` with ``dac_valid``, one word every cycle
without stall from a release to the next stop. That is 34.13 Gb/s at 7.5 ns
and 38.40 Gb/s at 6.667 ns.

Crossbar
~~~~~~~~

The crossbar maps the 16 lane slots of the two bus stations (lane ``l``,
sample ``s`` is slot ``8l + s``) to 16 output slots (converter ``c`` of 4,
sample ``k`` is slot ``4c + k`` on ``dac_data[64c + 16k +: 16]``) in one
registered cycle. Every lane slot fans out to all 16 outputs. Each output
slot has a 5-bit select of its own, in shadow and active copies, and the
commit bit works as in the full link (Crossbar). The derivative is therefore
not the full link's ``XBAR_SLOTS = 16``, which switches converter pairs
together and keeps that meaning. ``jrx_top_l2`` builds ``jrx_xbar`` with
``LANES = 2`` and ``XBAR_SLOTS`` at its default of 32.

A select keeps all five bits, so a value of 16 to 31 names a lane slot that
the derivative does not have. The multiplexer gives zeros for it, as the full
link does for a slot of a disabled lane. Indexing past the 256-bit lane bus
instead would give an unknown value in simulation and an arbitrary one in
the netlist. The reset map follows the full link's formula: output slot
``4c + k`` takes lane slot ``8 (c / 2) + 2k + (c mod 2)``, so lane 0 carries
converters 0 and 1 and lane 1 carries converters 2 and 3.

The crossbar cycle is shorter than the full link's in every part (Inside
paths): a 16-to-1 multiplexer per output bit (two mux4 levels), a fanout of
16 outputs per lane slot, and trunks of at most about 1.8 mm. The crossbar
has 6 clock gates in its RTL, one each for the shadow and active selects and
one per converter.

Registers
~~~~~~~~~

The register block keeps the full link's map at the same addresses, so one
driver serves both products. ``ID`` reads 0x4A525832 (``JRX2``), where the
full link reads 0x4A525843 (``JRXC``). Fields and registers of lanes 2 and 3
and of converters 4 to 7 read 0 and ignore writes. *Zarasai-JRX interface*
(Two-lane derivative) gives the map and every difference.

Release latency
~~~~~~~~~~~~~~~

The release path is the full link's six registers (Release latency), with
each bus station over its lane's ``out_`` pins and the converter output
register along the north edge. Both lanes are one layout, so the latency is
6 cycles on both, and one release offset serves both products. The limit is
7 cycles, equal on both lanes.

Floorplan
~~~~~~~~~

The outline follows from the partition and the full link's margins:

- Width: two partitions of 887.04 um, one channel of 39.84 um and 30.24 um
  at each end, 2 x 887.04 + 39.84 + 2 x 30.24 = 1,874.40 um.
- Height: the limits allow a die of at most 2,330,000 um2, which is
  1,243.06 um at that width, or 328 whole rows of 3.78 um (1,239.84 um). A
  329th row would make 2,331,041 um2. The south band, the partitions and the
  channel above them take 970.86 um, as in the full link (1,273.86 um less
  its 303 um strip), which leaves a strip of at most 268.98 um.

At 1,874.40 by 1,239.84 um the die is 2,323,956 um2.

The two partitions stand along the south edge in lane order, lane 0 at the
west, each under its own SerDes pins. Each lane's bus station takes a band at
the foot of the strip over that lane's ``out_`` pins. The crossbar is one
column per converter under its own pins, four in all, and each station bit
drives one trunk east and one west through the columns, as in the full link
(Top floorplan). The converter output registers lie along the north edge
under their pins, and the register block and the SYSREF logic at the west
end next to their pins. Each reset synchronizer takes one row at the west edge
level with its pin, with both stages side by side at most 46 um from it, and
the synchronized core reset reaches the lanes through the lane reset
registers. The release region stands over the west end of lane 1, inside
column 2.

The strip's height has three lower bounds, and the area limit caps it at
269 um:

- Tracks. Every trunk runs the width of the crossbar, so all 256 trunks cross
  any north-south cut through the columns, on Metal3 and Metal5 only. At the
  0.48 um pitch that Top floorplan counts, a strip of h um has 2h / 0.48
  east-west tracks. The full link routes clean with 512 trunks in 1,262
  tracks (303 um) and, at the estimate of 25 to 213 tracks of local wiring,
  43 to 57% of its tracks in use. With the same local wiring the derivative
  needs 256 + 213 = 469 tracks, which at 57% is 817 tracks, or h = 196 um.
  At 269 um the trunks take 23% of 1,120 tracks.
- Cells. The derivative's own cells are estimated at 9,000 (Budgets and size, below).
  Release 2.2's top took 18.7 um2 of routed standard-cell area for every
  synthesized cell (405,912 um2 for 21,712 cells, signoff-9), with its trunk
  repeaters, output buffers, clock tree and spares, so the derivative needs
  about 168,000 um2. That is 33% of a 269 um strip (504,180 um2), where the
  full link's strip holds about 36%. At 50%, the density at which the floorplan
  sizes the register block and the release region, it needs 180 um.
- West pins. The west edge carries 107 pins (*Zarasai-JRX integration
  notes*, Two-lane derivative). At the full link's pitch of 2.10 um, five
  tracks of 0.42 um, they take 225 um. On a lower strip the rest stand beside
  lane 0, with their wires in the 30.24 um margin west of the partition.

The strip can therefore lie between about 196 um, set by its tracks, and
269 um, set by the area, and it holds every west pin from 225 um up.

We laid the strip out at 230 um, the least height that keeps all 107 west
pins at 2.10 um inside it. Its rows start at y = 971.46 um, the pins run
from 1,197.42 um down to 974.82 um, and one row less (below 228.4 um) would
cut them to four tracks each or put some beside lane 0. The die is then 318
rows high, 1,874.40 by 1,202.04 um (2,253,104 um2). Layouts at 269, 230 and
220 um were compared at placement and global route (runs/floorplan-l2-1):

.. list-table::
   :header-rows: 1

   * - Strip
     - 269 um
     - 230 um (laid out)
     - 220 um
   * - Strip rows filled after placement
     - 27.5%
     - 31.9%
     - 33.6%
   * - Metal3 / Metal5 tracks used at the crossbar's centre line
     - 33% / 39%
     - 38% / 44%
     - 42% / 47%
   * - Final global route
     - 0 edges over
     - 0 edges over
     - 0 edges over

At 230 um the strip is filled about as the full link's (32.4%), and 215
nets cross the centre line on Metal3 and 247 on Metal5, against 559 tracks
on each. The 256 trunks are about half of those crossings, the rest being
the columns' local wiring and that of the release region.

Clocks, resets and scan
~~~~~~~~~~~~~~~~~~~~~~~

``core_clk`` and ``reg_clk`` have the full link's periods and uncertainties
in ``func`` and ``shift``, at both speed grades (Clocks and modes), and the
resets, their minimum lengths and their effects are the full link's
(Resets).

The top's tree balances each partition's ``core_clk`` pin on the view's
midpoint moved by ``jrx_lane_CORNER.mean``, as in the full link (Clock
insertion). The top's registers reach about 0.93 mm east and west of the
clock pin, half the full link's 1.95 mm, but the partition pins must still
see the clock 1.41 ns (the partition's mean at the slow corner in
signoff-9) before the mean arrival at the top's registers. The partition
pins lie about 0.7 mm of route from the clock pin, so the top's own mean
cannot come earlier than that route's delay plus 1.41 ns, even where a tree
of the top's smaller spread would be shallower.

The full link's balance left both lanes about 0.14 ns early at the slow
corner here, and the SerDes inputs, whose nets are held, missed setup by
0.10 ns on the global routes. A second balance at the slow corner adds
buffers in front of a lane's ``core_clk`` pin while it is more than 0.01 ns
early there and its fast corner stays within 0.1 ns late. Each buffer moves
the clock by about 0.1 ns, so the lanes' flops end 0.103 and 0.089 ns after
the top's mean at the slow corner (final stage, runs/floorplan-l2-1), within
the 133 ps that the partition clocks check allows.

Scan is full. Each lane keeps its four chains, lane 0 on ``scan_in[3:0]``
and ``scan_out[3:0]`` and lane 1 on ``[7:4]``. The top's own ``core_clk``
flops form two chains on ``[9:8]`` and its ``reg_clk`` flops one chain on
``[10]``. The count follows from the west edge's pins and the chain length.
The flow stitches 441 and 442 of the top's ``core_clk`` flops into its two
chains and 76 ``reg_clk`` flops into the third, so the top's chains are no
longer than a lane's (about 456) and a load takes as many shift cycles as
the lanes need. A third core chain would add two west pins and shorten no
load.

Power grid
~~~~~~~~~~

The grid is the full link's (Power grid). TopMetal2 straps run over the whole
die and join the partitions' TopMetal1 pins, and the top has its own rails
and straps in the strip. Signals route up to TopMetal1, and the top's share
of the static IR drop is 1.5%.

Budgets and size
~~~~~~~~~~~~~~~~

The partition's one set of port budgets holds in both positions, as in all
four of the full link (Partition ports), and the top's port budgets are the
full link's (Top ports). The longest ``rel_`` and ``cfg_`` runs, from the
release region and the register block to lane 1's north pins, are about
1.4 mm, against 3.4 mm in the full link. Flat timing across both levels with
extracted parasitics is the final judge, at both grades.

The plan estimated the derivative's own cells at 9,000: a quarter of the
full crossbar, half its bus stations and converter output register, and the
same register block and SYSREF logic. The first synthesis gives 6,834 (959
registers, 104,286 um2), so the estimate was 32% high and the planned size
is about 6,800 synthesized cells. The layout adds 1,024 trunk repeaters and
548 port and lane output buffers before placement, and the routed top holds
10,479 cells (156,289 um2). The locked limit of 18,000 stays twice the
plan's figure.

RTL freeze
----------

The RTL was frozen at commit d1a1fec. Two changes followed, each with the
report that called for it named in its commit: the release window check
registered one cycle ahead (9ab235b, the top's sign-off report at +0.026 ns)
and a copy of E for each lane (ef44af6, the top's final report at
-0.07 ns). Release 1.2 then added ``EVENT.SYSREF_SEEN`` as an ECO, a patch
to a copy of the RTL and a metal-only change of the 1.1 top in its spare
cells, because once the LEMC is aligned a SYSREF edge that agrees with it
sets no bit, so a SYSREF lost on the board showed only at the next
realignment or never. The change stage and its configuration build from tag
``1.2``.

Release 1.4 moves that change into the design for the same reason, so that
its flop is on a scan chain and the top is full scan again:

- ``jrx_lemc`` has an output for every edge that its detector finds, and
  ``jrx_regs`` the W1C bit and its read at bit 20 of ``EVENT``.
- The testbench has the bit in every read of ``EVENT`` and the checks of each
  case, in its existing runs.
- The three faults that release 1.2 planted in its patch stand as faults of
  the top's sign-off on the RTL (``tests/cases/faults/``): a write of 1 that
  wins over an edge at the same edge, an ignored edge that sets no bit, and a
  bit set by a SYSREF that is high from reset. The bench catches each.

No other RTL changed. Release 1.5 changes no RTL, and takes the
partition's area down by changes of the flow alone (Area, above). Release
2.0 changes no RTL either: the 150 MHz grade is closed by the constraints,
synthesis and repair at the new period and by the SerDes port registers'
placement (Speed grades, above; runs/grade-150-1.rst). Release 2.1 changes
only the testbench, which runs at both grades and with the register clock at
any phase, and found no fault of the RTL (runs/bench-phases-1.rst).

Release 2.2 changes the RTL for power alone, each change with the power
breakdown of release 2.1 as its reason (runs/power-1.rst). The function at
the ports is unchanged in both modes, which ``make formal-power`` proves unit
by unit against 2.1 (*Zarasai-JRX verification*, Power release):

- ``jrx_read_control`` drives the SRAMs' read enable (Elastic buffer and read
  path, above), where 2.1 tied it high. The four SRAMs were half of the
  lane's 41.869 mW, and a read on every edge was a third of theirs.
- ``jrx_sram_2p_256x32`` enables a read by ``B_MEN`` alone and ties
  ``B_REN`` high. The sign-off's power check takes the two pins of the read
  energy's condition as independent, so with both on the enable it would
  count a read at the enable's duty squared.
- ``jrx_correction_table`` loads its 128-bit mask only while it can be
  non-zero, so that synthesis gates its clock. The mask held its value on
  every edge of the workload and was the lane's largest group that holds
  (0.82 mW with its clock leaves).
- ``jrx_xbar`` clocks its selects and each converter's output register
  through gates with the test enable on the new input ``scan_en``
  (Crossbar, above). The selects held on every edge of the workload and the
  converter register on 35% of them, 3.7 mW of the top's own 42.3 mW with
  their clock leaves.
- ``jrx_bus_station`` registers an OR of its lane's word beside the word
  (``live``), which the crossbar's converter gates take as their enable. An
  OR of all 512 station outputs, gathered across the 3.7 mm strip in the same
  cycle, missed the gates' enable check by 0.22 ns at the top's final report.

A gate on the descrambler's read data register, loaded only after a read,
was tried and left out. Its 128 registers stand along the SRAM pins, 160 um
to a gate of eight, and with them gated the mean arrival that the SerDes
budgets count from moved about 0.1 ns later, so a development run of the
lane missed setup on its SerDes inputs at sign-off by 0.002 ns.

The figures that depend on the RTL and the layout:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Run
   * - ``L_dec``, the FEC datapath
     - 6 cycles from word 12 of the next multiblock to the decision
     - unit run of the FEC datapath
   * - Start report after the edge that samples the last bit of the start's
       first two blocks
     - 38 cycles (``D`` budget 44), as in *Zarasai-JRX interface* (Release)
     - a trace of the report path through the RTL, edge by edge, checked by a
       simulation at five bit offsets that is not kept in the repository
   * - Partition cells, synthesized / routed
     - 8,343 / 10,906 with 96 spare cells and 288 port cells (estimate 14,000)
     - signoff-9
   * - Top cells, synthesized / routed
     - 21,527 / 29,293 (estimate 17,000)
     - signoff-13
   * - Partition standard-cell area, routed
     - 204,866 um2
     - signoff-9
   * - Partition insertion delay, slow / fast
     - 1.41 / 0.62 ns (target about 1.3 ns)
     - signoff-9

At 52% lane-route-2's standard cells need 208,233 / 0.52 = 400,448 um2
beside the SRAMs' 385,067 um2, a core of 785,515 um2 and, with the core
margins, a die of at most 826,000 um2; four such partitions in a row with
40 um channels and the strip give the top at most 4,762,000 um2. These are the
outline goals of the limits. The partition is 887.04 by 929.88 um
(824,841 um2, core 786,434 um2, 51.22% utilization after routing with the
spare and port cells in release 2.0 and 51.04% in release 2.2), and the top
that follows from it 3,728.16 by 1,273.86 um (4,749,154 um2).

After release 2.2 the RTL changes for the two-lane derivative alone
(3b96577), so that both tops build from one source while the full link
keeps the synthesized netlist of 2.2:

- ``jrx_lane_reset``, ``jrx_regs``, ``jrx_release`` and ``jrx_xbar`` take a
  lane-count parameter ``LANES`` (4 or 2, 4 by default). The widths that
  were fixed at four lanes (``lane_en[3:0]``, ``rel_run[3:0]``, the 512-bit
  lane slot bus) follow it, written so that the four-lane build elaborates
  to the same names as 2.2.
- In ``jrx_xbar`` the parameter is separate from ``XBAR_SLOTS``, which keeps
  its meaning, so each output slot of the derivative has a select of its
  own. A select that names a lane slot the build lacks plays zeros, because
  an index past the lane bus is unknown in simulation and arbitrary in the
  netlist.
- ``jrx_regs`` reads ``ID`` as 0x4A525832 with two lanes and keeps every
  address of the full link, so that one driver serves both products.
- ``jrx_top_l2`` is the derivative's top, with two partitions, two bus
  stations, 11 scan chains in all and the units above at ``LANES = 2``. The full
  link's synthesis reads every unit of ``rtl/top`` but this one.

``make top-synth`` on 3b96577 writes a ``jrx_top`` netlist byte-equal to
release 2.2's (sha256 a28fdb20), and ``make top-final`` routes it to 2.2's
DEF (db8306a5, runs/signoff-10.rst).
