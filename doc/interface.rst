Zarasai-JRX interface
=====================

Zarasai-JRX receives one JESD204C link of four lanes in 64b/66b FEC mode and
drives the converter bus of an 8-channel, 16-bit DAC. This note gives what is
seen at the ports and in the registers, fully enough to build a testbench or a
driver from it. *Zarasai-JRX specification* gives how it is built.

All times in cycles are ``core_clk`` cycles unless a register-port cycle is
named. An "edge" is a rising edge of ``core_clk``. A register access is
performed at one edge: a write "at edge ``w``" takes effect there, so the
register reads the new value from edge ``w`` on, and a read performed at edge
``w`` returns the value from before it.

Ports of ``jrx_top``
--------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Clock
     - Function
   * - ``core_clk``
     - in
     -
     - 133.33 MHz core clock (25 MHz in scan shift)
   * - ``core_rst_n``
     - in
     - async
     - core reset, active low
   * - ``reg_clk``
     - in
     -
     - 50 MHz register-port clock, asynchronous to ``core_clk``
   * - ``reg_rst_n``
     - in
     - async
     - register-port reset, active low
   * - ``laneN_sd_data[131:0]``
     - in
     - core
     - two 66-bit blocks from the SerDes of lane N (N = 0 to 3), bit 0 first in time
   * - ``laneN_sd_ready``
     - in
     - core
     - the SerDes of lane N delivers valid data
   * - ``laneN_sd_reset``
     - out
     - core
     - reset request to the SerDes of lane N
   * - ``laneN_sd_polarity``
     - out
     - core
     - polarity inversion request to the SerDes of lane N
   * - ``sysref``
     - in
     - core
     - SYSREF, sampled on ``core_clk``
   * - ``dac_data[511:0]``
     - out
     - core
     - converter bus; converter ``c``, sample ``k`` is ``dac_data[64c + 16k +: 16]``
   * - ``dac_valid``
     - out
     - core
     - ``dac_data`` carries released samples
   * - ``reg_req``, ``reg_we``
     - in
     - reg
     - request level and write enable
   * - ``reg_addr[11:0]``, ``reg_wdata[31:0]``
     - in
     - reg
     - byte address and write data, stable while ``reg_req`` is high
   * - ``reg_ack``
     - out
     - reg
     - acknowledge level
   * - ``reg_rdata[31:0]``
     - out
     - reg
     - read data, valid while ``reg_ack`` is high after a read
   * - ``scan_en``, ``test_mode``
     - in
     -
     - scan shift enable and test mode; both 0 in functional mode
   * - ``scan_in[19:0]``, ``scan_out[19:0]``
     - in, out
     -
     - scan chains: 4l to 4l+3 in lane l, 16 to 18 on ``core_clk`` at the top, 19 on ``reg_clk``

Outputs are driven from registers. ``dac_data`` is zero in every cycle in
which ``dac_valid`` is low.

Lane stream
-----------

Each cycle ``laneN_sd_data`` carries 132 bits, bit 0 first in time. The lane
finds the 66-bit block boundary itself, at any of the 132 bit positions.

A block is bits ``b[0]`` to ``b[65]`` in arrival order. ``b[0]`` and ``b[1]``
are the sync header and ``b[2 + i]`` is payload bit ``i`` (i = 0 to 63). The
header ``b[0] b[1] = 0 1`` carries a 1 in the sync-header stream and ``1 0``
carries a 0. The headers ``0 0`` and ``1 1`` are invalid. The receiver takes
``b[1]`` as the stream bit of any header, so that a parity bit in a header
with one bit in error can still be corrected.

A multiblock is 32 blocks. Its sync-header stream bits ``h[0]`` to ``h[31]``
come from blocks 0 to 31 and are laid out as follows in FEC mode:

.. list-table::
   :header-rows: 1

   * - Stream bits
     - Content
   * - ``h[0]`` to ``h[25]``
     - FEC parity ``p[0]`` to ``p[25]`` of the previous multiblock
   * - ``h[26]``
     - EoEMB: 1 in the last multiblock of an extended multiblock
   * - ``h[27]`` to ``h[31]``
     - pilot ``0 0 0 0 1``

This layout is the one that the JESD204C standard (clause on the 64B/66B sync
header stream, FEC configuration) is taken to define. The standard's table was
not at hand when it was written, so it is an assumption to be confirmed
against that table. The command channel and CRC-12 are not supported.

The payload of a multiblock is 2048 bits, ``d[k]`` with ``k = 64 j + i`` for
payload bit ``i`` of block ``j``, in transmission order. An extended
multiblock is E multiblocks (E = 1 to 8, register ``LINK``).

Scrambling
~~~~~~~~~~

The payload is scrambled by the self-synchronous scrambler 1 + x^39 + x^58,
running over payload bits only, across block and multiblock boundaries:
``s[k] = d[k] ^ s[k-39] ^ s[k-58]``. Sync headers are not scrambled. The
receiver descrambles with ``d[k] = s[k] ^ s[k-39] ^ s[k-58]``.

FEC code
~~~~~~~~

Each multiblock's 2048 scrambled payload bits and the 26 parity bits that
follow in the next multiblock's sync-header stream form one codeword of the
shortened cyclic (2074, 2048) code with generator
g(x) = x^26 + x^21 + x^17 + x^9 + x^4 + 1.

Codeword bit ``c[j]`` (j = 0 to 2073) is ``s[j]`` for ``j < 2048`` and
``p[j - 2048]`` after that, and it is the coefficient of x^(2073 - j). The
first bit sent is the highest-degree coefficient. The parity is
p(x) = x^26 m(x) mod g(x), with m(x) the sum of ``s[j]`` x^(2047 - j), and
``p[i]`` is the coefficient of x^(25 - i). Every codeword is a multiple of
g(x).

The receiver corrects one burst per codeword: an error e(x) = x^i B(x) with
B(x) of degree 8 or less and B(0) = 1, lying inside the codeword. In terms of
bits, the burst flips ``c[2073 - i - t]`` for each ``t`` with a 1 in B(x), so
it covers at most 9 consecutive codeword bits. Any other non-zero syndrome, and
any burst that would reach before ``c[0]``, is uncorrectable: that multiblock
is passed on uncorrected and counted. A corrected burst that lies only in the
parity bits changes no payload bit.

Lane stream, timing
~~~~~~~~~~~~~~~~~~~

A lane reaches header lock after 64 consecutive valid headers. While it is
not locked it slips by one bit after each invalid header. A locked lane loses
header lock when 16 of the last 64 headers are invalid, counted at the end of
each word (two headers a cycle), and while ``laneN_sd_ready`` is low it is held
out of lock. If edge ``r`` is the first edge that samples ``laneN_sd_ready``
low, the lane's three ``STATUS`` lock bits and its ``PHASE_VALID`` fall at
edge ``r + 3``.

Multiblock lock needs the pilot in 4 consecutive multiblocks at 32-block
spacing, counted at the final block phase: a lane whose first pilot ends in
the first block of a word moves by one block and then counts 4 more. Lock is
lost after 4 consecutive multiblocks without the pilot. Extended
multiblock lock needs EoEMB to recur every E multiblocks, and to be absent
between, for two whole extended multiblocks after the first one seen. It is
lost after two consecutive extended multiblocks in which EoEMB was not where
the lock expects it, or was also elsewhere. A single wrong EoEMB bit changes
nothing. A lane is locked when it holds all three locks, and loses lock when
it loses any of them. Losing header lock also clears multiblock and
extended-multiblock lock, and losing multiblock lock clears extended-multiblock
lock.

Only a locked lane reports an extended-multiblock start. The start is the
multiblock that follows one with EoEMB set.

Samples
-------

Each cycle a released lane delivers 128 payload bits, the descrambled and
corrected payload of two blocks. These hold 8 samples of 16 bits: lane slot
``8l + s`` (lane ``l``, s = 0 to 7) is payload bits ``16 s`` to ``16 s + 15``
of the two-block word, counted from the first block, and the first bit
received is the sample's most significant bit.

The crossbar maps lane slots to output slots. Output slot ``4c + k``
(converter ``c``, sample ``k``) appears on ``dac_data[64c + 16k +: 16]``.
Sample ``k = 0`` is the earliest in time. Each output slot has a 5-bit select
that names its lane slot, held in ``XBAR_SEL``. The reset map is the
two-converters-per-lane map, in which lane ``l`` carries converters ``2l`` and
``2l + 1`` in alternating samples: output slot ``4c + k`` takes lane slot
``8 (c / 2) + 2k + (c mod 2)``.

With the build parameter ``XBAR_SLOTS = 16`` the crossbar switches converter
pairs together. The select of converter ``2p`` sample ``k`` then names an even
lane slot ``S``, and converter ``2p + 1`` sample ``k`` takes lane slot
``S + 1``. The delivered design has ``XBAR_SLOTS = 32``.

Release and latency
-------------------

SYSREF and the LEMC
~~~~~~~~~~~~~~~~~~~

``sysref`` is sampled on every edge. A SYSREF edge is a 0 sample followed by
a 1 sample. After a core reset the block takes ``sysref`` as having been 1, so
SYSREF must be sampled low before its next rising edge counts. The core leaves
reset at the second ``core_clk`` edge after ``core_rst_n`` rises (the third if
it rises close to an edge), and samples ``sysref`` from the next edge on. If
edge ``n`` is the first edge that samples ``sysref`` high, the edge is accepted
at edge ``n + 2``, which is the edge at which the local extended-multiblock
counter (LEMC) takes the value 0 when the edge loads it. The LEMC counts 0 to
16E - 1, one step per edge, and wraps.

An accepted SYSREF edge agrees with the LEMC when the LEMC takes 0 at that
edge anyway.

- While ``STATUS.LEMC_ALIGNED`` is 0, the first accepted SYSREF edge loads the
  LEMC and sets ``LEMC_ALIGNED``, whatever ``CTRL.REALIGN_EN`` holds.
- While it is 1, an edge that disagrees loads the LEMC if ``REALIGN_EN`` is
  1, sets ``EVENT.REALIGNED``, stops the output and arms a new release. With
  ``REALIGN_EN`` at 0 it only sets ``EVENT.SYSREF_MISMATCH``. Either bit is
  set at the edge at which the SYSREF edge is accepted, and the choice uses
  ``REALIGN_EN`` as it reads before that edge.
- Core reset and any write that changes ``LINK.EMB_LEN`` clear
  ``LEMC_ALIGNED``. A write of E stops the output and arms a new release.

Every SYSREF edge sets ``EVENT.SYSREF_SEEN`` at the edge at which it is
accepted, whatever it does there: before ``LEMC_ALIGNED`` is set, in
agreement with the LEMC, in disagreement with ``REALIGN_EN`` at 0 or 1, and
at the edge after a write that changes E, where it is otherwise ignored. Once
the LEMC is aligned, software can clear the bit and read it again later to
see that SYSREF still arrives. A ``sysref`` that is already high when core
reset ends sets nothing, since it must be sampled low first.

For a write that changes E at edge ``w``, the LEMC takes 0 and
``LEMC_ALIGNED`` clears at edge ``w + 1``, and the LEMC then counts with the
new E. A SYSREF edge accepted at edge ``w + 1`` is ignored. It sets no event
but ``SYSREF_SEEN`` and leaves ``LEMC_ALIGNED`` at 0. An edge accepted at edge ``w`` or earlier
acts with the old E, and the alignment that it made ends at edge ``w + 1``
while the events that it set stay set. The first edge accepted at edge
``w + 2`` or later aligns the LEMC with the new E.

Release
~~~~~~~

Each enabled and locked lane keeps the newest extended-multiblock start in its
buffer whose FEC decision is made, and reports when a newer one is made. If
edge ``p`` samples the last bit of the start's first two blocks, the report
comes in the cycle from edge ``p + 38`` to edge ``p + 39``, for every bit
position of the block boundary. The LEMC value in that cycle, which the LEMC
takes at edge ``p + 38``, is the lane's decision phase. ``PHASE`` takes it,
and ``PHASE_VALID`` is set, at the edge that ends that cycle. A locked lane
reports once every 16E cycles at the same LEMC value, so a valid phase never
changes. A phase becomes invalid whenever SYSREF loads the LEMC
(the first alignment as well as a realignment), on a change of E and when its
lane loses lock, so that no phase measured against an earlier LEMC count is
ever checked.

All phases are measured from the programmed reference phase ``R``
(``RELEASE.REF_PHASE``): lane ``l`` has ``d_l = (phase_l - R) mod 16E`` and
the offset ``O`` (``RELEASE.OFFSET``) has ``o = (O - R) mod 16E``, so an
``R`` of 16E or more acts as ``R mod 16E``. ``R`` must lie after the latest
lane's previous decision and at or before the earliest lane's decision, which
is how software tells which lane is early. The offset is in the window when
``o`` is greater than every ``d_l`` or smaller than every ``d_l``. That is,
the release lies after the latest lane's decision and before the earliest
lane's next one.

A release point is an edge ``t`` at which the LEMC takes the value ``O``. An
``O`` of 16E or more is never reached. The release is decided in the check
cycle, from edge ``t - 2`` to edge ``t - 1``, in which the LEMC holds
``O - 2`` (modulo 16E). The check uses ``PHASE``, ``PHASE_VALID``,
``RELEASE``, ``LINK.EMB_LEN`` and ``CTRL.LANE_EN`` as they read in the check
cycle, so it sees every change made at edge ``t - 2`` or earlier and the
reports of the cycles up to the one in which the LEMC holds ``O - 3``. It is
made when all of the following hold:

- in the check cycle, at least one lane is enabled and every enabled lane has
  ``PHASE_VALID`` at 1;
- in the cycle before edge ``t``, ``LEMC_ALIGNED`` is 1, the output is stopped
  and every enabled lane still has ``PHASE_VALID`` at 1;
- no write changes ``LANE_EN`` or E at edge ``t - 1``, and SYSREF does not
  realign the LEMC at edge ``t``.

In the window the release is issued at edge ``t`` and each enabled lane
starts from its newest decided start, which may be one reported after the
check cycle. Out of the window no release is issued, ``EVENT.ALIGN_ERR`` is
set at edge ``t``, and the check repeats at the next release point. When the
check is not made, neither happens.

Reports and writes after the check cycle do not change the check. Their
outcome at the release point ``t`` is:

.. list-table::
   :header-rows: 1

   * - After the check cycle
     - Outcome at edge ``t``
   * - a report of a lane whose phase was valid
     - none, since the report repeats the checked phase; a released lane
       starts from it
   * - a report that sets ``PHASE_VALID``, with phase ``O - 2``, ``O - 1`` or
       ``O``
     - no release and no ``ALIGN_ERR``, because the phase was not valid in the
       check cycle; the next release point judges it, so such a lane delays
       the release by one extended multiblock at most
   * - ``PHASE_VALID`` of an enabled lane falls at edge ``t - 1`` (a LEMC load
       or a lock loss)
     - no release and no ``ALIGN_ERR``
   * - an enabled lane loses lock with ``STATUS.EMB_LOCK`` falling at edge
       ``t``
     - the release is issued and the output stops at edge ``t + 1``, so
       ``dac_valid`` is high in the one cycle after edge ``t + 6``
   * - a write of ``RELEASE`` at edge ``t - 1`` or ``t``
     - the point is judged on the values from before the write, and the new
       values count from the next check cycle
   * - a write that changes ``LANE_EN`` or E at edge ``t - 1``
     - no release and no ``ALIGN_ERR``
   * - a write that changes ``LANE_EN`` or E at edge ``t``
     - the release is issued on the old values and the output stops at edge
       ``t + 1``
   * - a SYSREF edge that loads the LEMC at edge ``t - 1`` or ``t``
     - no release and no ``ALIGN_ERR``

The release edge is cycle 0. The first released word of every lane is on
``dac_data`` with ``dac_valid`` high from edge 6, so the release latency is 6
cycles on every lane. From then on one word per lane leaves every cycle, in
order and without gaps, until the output stops.

The output stops, and a new release is armed, on any of the causes below.
When the output stops at edge ``u``, ``dac_valid`` is last high in the cycle
before edge ``u + 6``. A new release needs the output stopped in the cycle
before its release point, so it comes at edge ``u + 1`` at the earliest.

.. list-table::
   :header-rows: 1

   * - Cause
     - The output stops at
   * - an accepted SYSREF edge that realigns the LEMC at edge ``a`` and sets
       ``EVENT.REALIGNED``
     - edge ``a``
   * - an enabled lane losing lock, with ``STATUS.EMB_LOCK`` falling and
       ``EVENT.LOCK_LOSS`` set at edge ``u``
     - edge ``u + 1``
   * - an overrun of an enabled lane's buffer, with ``EVENT.OVERRUN`` set at
       edge ``u``
     - edge ``u``
   * - a write that changes ``CTRL.LANE_EN`` or ``LINK.EMB_LEN`` at edge ``w``
     - edge ``w + 1``

A disabled lane is held in reset with its clock stopped. It drives
``laneN_sd_reset`` high and ``laneN_sd_polarity`` low, and when it is enabled
again it starts without old lock or buffer state. A lane's slots read zero in
every word that was not released from it. After a write that disables a lane
while the output runs, its slots may read its words or zero until
``dac_valid`` falls.

Buffer overrun
~~~~~~~~~~~~~~

From the release on, each lane writes and reads one buffer entry per cycle,
so the distance between its writer and its reader stays what it was at the
release. A running lane overruns when its writer is about to write the first
entry of the multiblock (16 entries) that its reader is in, which is when it
is 241 to 256 entries ahead. Within the skew and decision budgets of
*Zarasai-JRX specification* (Buffer budget and lane skew) a lane holds far
fewer entries, so an overrun follows only a fault upstream. An armed lane
never overruns.

Since the distance is fixed, the writer meets the first entry of a
multiblock within 16 cycles, and ``EVENT.OVERRUN`` of the lane is set 4 to 19
cycles after the release edge or not at all during that output. At the edge
``u`` at which it is set:

- the output of all lanes stops, so ``dac_valid`` is last high in the cycle
  before edge ``u + 6``;
- the lane keeps its lock and its decision phase, and returns to the armed
  state;
- a new release is armed and the next release point is checked as usual. If
  the cause remains, every release overruns again in the same way and sets
  the bit again.

The bit is cleared by writing 1 to it. The release needs no write to resume.

Crossbar commit
~~~~~~~~~~~~~~~

Writes to ``XBAR_SEL`` change only the shadow selects. A write of 1 to
``XBAR_COMMIT.COMMIT`` at edge ``w`` sets the bit, and all 32 shadow selects
are copied to the active selects at once, at the copy edge ``x``. The copy
edge is the first edge after ``w`` for which the word that reaches
``dac_data`` at edge ``x + 1`` is either not valid or the first word of an
extended multiblock of the output (the word released at an LEMC value of
``O`` and every 16E words after it). E is the value with which the output was
released, also in the words still on their way after a write of E stops it.
That word is the first that the new selects map, and ``COMMIT`` reads 0 from
edge ``x`` on.

- While the output runs, the copy waits for the next extended multiblock of
  the output.
- While the output is stopped, the copy edge is ``w + 1``. A commit that is
  pending when the output stops at edge ``u`` is copied at edge ``u + 5`` at
  the latest, after its last released word.

A write of ``XBAR_SEL`` at an edge before ``x`` is part of the copy, and one
at edge ``x`` is not. A commit written at the copy edge of an earlier one
keeps the bit set. The earlier copy is made at that edge, and a second copy
follows at the next copy edge.

Register port
-------------

The port runs on ``reg_clk``. Inputs are sampled, and outputs change, on its
rising edge. A transfer is a four-phase level handshake:

1. The host sets ``reg_addr``, ``reg_we`` and ``reg_wdata`` and raises
   ``reg_req``, and holds them until ``reg_ack`` rises.
2. The block performs the access in the core domain and raises ``reg_ack``.
   After a read, ``reg_rdata`` holds the data while ``reg_ack`` is high. At
   all other times ``reg_rdata`` is 0.
3. The host lowers ``reg_req``.
4. The block lowers ``reg_ack``. The host raises ``reg_req`` again only
   after ``reg_ack`` is low.

Outside the resets (Resets), the request is taken at the first ``reg_clk``
edge that samples ``reg_req`` high while ``reg_ack`` is low, and the access is
performed at the third ``core_clk`` edge after it (the fourth if a
``core_clk`` edge falls close to it). ``reg_ack`` rises within 6 ``reg_clk``
plus 4 ``core_clk`` cycles of ``reg_req``, and falls within the same time
after ``reg_req`` falls. Addresses are byte addresses. Bits 1 and 0 of
``reg_addr`` are ignored. An unmapped address reads 0, ignores writes and is
acknowledged.

Registers
---------

Every register lives in the core domain and takes its reset value on a core
reset. RW fields read back as written. Bits not listed read 0.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Field
     - Access
     - Reset
     - Function
   * - 0x000
     - ``ID``
     - [31:0]
     - RO
     - 0x4A525843
     - block identifier
   * - 0x004
     - ``CTRL``
     - [3:0] ``LANE_EN``
     - RW
     - 0
     - lane enables
   * -
     -
     - [8] ``REALIGN_EN``
     - RW
     - 0
     - a disagreeing SYSREF edge realigns the LEMC
   * - 0x008
     - ``LINK``
     - [2:0] ``EMB_LEN``
     - RW
     - 0
     - E - 1, multiblocks per extended multiblock
   * - 0x00C
     - ``RELEASE``
     - [6:0] ``OFFSET``
     - RW
     - 0
     - release offset ``O``
   * -
     -
     - [22:16] ``REF_PHASE``
     - RW
     - 0
     - reference phase ``R``
   * - 0x010
     - ``SERDES``
     - [3:0] ``POLARITY``
     - RW
     - 0
     - drives ``laneN_sd_polarity`` of enabled lanes
   * -
     -
     - [11:8] ``SD_RESET``
     - RW
     - 0
     - drives ``laneN_sd_reset`` of enabled lanes
   * - 0x014
     - ``STATUS``
     - [0] ``LEMC_ALIGNED``
     - RO
     - 0
     - the LEMC is aligned to SYSREF
   * -
     -
     - [1] ``RUNNING``
     - RO
     - 0
     - a release was issued and the output has not stopped
   * -
     -
     - [7:4] ``HEADER_LOCK``
     - RO
     - 0
     - per lane
   * -
     -
     - [11:8] ``MB_LOCK``
     - RO
     - 0
     - per lane
   * -
     -
     - [15:12] ``EMB_LOCK``
     - RO
     - 0
     - per lane; a lane is locked when this is 1
   * - 0x018
     - ``EVENT``
     - [0] ``ALIGN_ERR``
     - W1C
     - 0
     - a release offset was out of the window
   * -
     -
     - [1] ``REALIGNED``
     - W1C
     - 0
     - SYSREF realigned the LEMC
   * -
     -
     - [2] ``SYSREF_MISMATCH``
     - W1C
     - 0
     - a SYSREF edge disagreed and did not realign
   * -
     -
     - [7:4] ``OVERRUN``
     - W1C
     - 0
     - per lane, buffer overrun
   * -
     -
     - [11:8] ``LOCK_LOSS``
     - W1C
     - 0
     - per lane, an enabled lane lost lock
   * -
     -
     - [15:12] ``UNCORRECTABLE``
     - W1C
     - 0
     - per lane, an uncorrectable multiblock
   * -
     -
     - [19:16] ``CORRECTED``
     - W1C
     - 0
     - per lane, a corrected multiblock
   * -
     -
     - [20] ``SYSREF_SEEN``
     - W1C
     - 0
     - a SYSREF edge was found (SYSREF and the LEMC)
   * - 0x020 + 4l
     - ``PHASE`` l
     - [6:0] ``PHASE``
     - RO
     - 0
     - decision phase of lane l, free while ``PHASE_VALID`` is 0
   * -
     -
     - [31] ``PHASE_VALID``
     - RO
     - 0
     - the phase is valid
   * - 0x030 + 4l
     - ``FEC_COUNT`` l
     - [15:0] ``CORRECTED``
     - RW0
     - 0
     - corrected multiblocks of lane l, saturating at 0xFFFF
   * -
     -
     - [31:16] ``UNCORRECTABLE``
     - RW0
     - 0
     - uncorrectable multiblocks of lane l, saturating at 0xFFFF
   * - 0x040
     - ``XBAR_COMMIT``
     - [0] ``COMMIT``
     - RW1S
     - 0
     - copy the shadow selects; reads 1 until copied
   * - 0x080 + 4c
     - ``XBAR_SEL`` c
     - [8k + 4 : 8k]
     - RW
     - see Samples
     - shadow select of output slot ``4c + k`` (k = 0 to 3)

W1C bits clear where a 1 is written. RW0 registers clear to 0 on any write.
RW1S bits set where a 1 is written and ignore a 0. With ``XBAR_SLOTS = 16``
only the registers of even ``c`` exist, the lowest bit of each select reads 0,
and the odd registers read 0.

FEC counts
~~~~~~~~~~

Each multiblock that a lane decodes as corrected adds one to its
``FEC_COUNT.CORRECTED`` and sets ``EVENT.CORRECTED`` of the lane at the same
edge, and an uncorrectable one does the same for ``UNCORRECTABLE``. If edge
``p`` samples the last bit of the multiblock's first two blocks, that edge is
``p + 40``, one edge after the edge at which ``PHASE`` would take a start
decided with it (Release). A count that has reached 0xFFFF stays there, while
the event bit is still set by every such multiblock. A write of any value to
``FEC_COUNT`` l clears both counts of lane l and no other. A read never
changes a count.

Where requests meet
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - At the same edge
     - Outcome
   * - an event and a write of 1 to its ``EVENT`` bit
     - the bit is 1 after that edge, whatever it held before
   * - a SYSREF edge and a write of 1 to ``EVENT.SYSREF_SEEN``
     - the bit is 1 after that edge, as for every other event bit
   * - an event and a read of ``EVENT``
     - the read returns the value from before the event, and the event is
       seen by the next read
   * - a count and a write to its ``FEC_COUNT`` register
     - both counts of the lane read 0 afterwards, and that count is lost
   * - a count and a read of its ``FEC_COUNT`` register
     - the read returns the value from before the count
   * - a commit write and the copy of an earlier commit
     - the copy is made, ``COMMIT`` stays 1 and a second copy follows
       (Crossbar commit)
   * - a write of ``XBAR_SEL`` and a copy
     - the write is not part of that copy
   * - a SYSREF edge accepted at the edge after a write that changes E
     - the SYSREF edge is ignored but sets ``SYSREF_SEEN`` (SYSREF and the
       LEMC)
   * - a read of ``PHASE`` and a report of its lane
     - either the old or the new phase is returned; the order is free
   * - a register write and a hardware event on different bits
     - neither affects the other

Resets
------

``core_rst_n`` and ``reg_rst_n`` are asserted asynchronously and released
through a two-stage synchronizer in their own domain. Each must stay low for
at least 60 ns in functional mode and 120 ns in shift mode, which is three
``reg_clk`` cycles in either mode and eight ``core_clk`` cycles in functional
mode. The two resets may be asserted in any order and overlap.

Core reset alone
~~~~~~~~~~~~~~~~

Every register, the LEMC and its aligned flag, the release state, all lanes
(held in reset, since ``LANE_EN`` clears) and the crossbar return to their
reset values. ``dac_valid`` and ``dac_data`` go to 0 while the reset is
asserted. SRAM contents are not reset. The register side accepts no request
while the core is in reset, and holds one that arrives until the core reset
has ended.

A transfer whose ``reg_ack`` rose before ``core_rst_n`` fell is complete. The
reset undoes what it wrote, and ``reg_ack`` falls after ``reg_req`` falls, as
usual. The register side samples ``core_rst_n`` through a two-stage
synchronizer on ``reg_clk``, so an acknowledge that rises at one of the first
three ``reg_clk`` edges after ``core_rst_n`` falls can also belong to a
transfer that the core performed before the reset. Such a transfer is
complete as well: a read returns the value from before the reset, and a write
is either undone by the reset or performed again after it. From the fourth
``reg_clk`` edge after ``core_rst_n`` falls, every acknowledge that rises
belongs to a transfer performed after the core reset ends.

Every other transfer that the core reset cuts is performed after the core
reset ends and then acknowledged: a write takes effect on the reset state,
whether or not it also took effect before, and a read returns a value from
after the reset.

Register reset alone
~~~~~~~~~~~~~~~~~~~~

Only the register side returns to idle, with ``reg_ack`` low. The core domain,
the configuration and the output are unaffected. A transfer that the register
reset cuts is never acknowledged. A write is either performed whole or not
performed, a read has no effect, and no access is ever performed with a
mixture of old and new address or data. After the reset the register side
accepts the first request as soon as the core side has returned to idle,
within 6 ``reg_clk`` plus 4 ``core_clk`` cycles.

Test mode
~~~~~~~~~

In shift mode (``scan_en`` = 1, ``test_mode`` = 1, both clocks at 25 MHz) the
resets are held inactive inside the block and every flip-flop shifts. Scan
outputs are low in functional mode.

Two-lane derivative
-------------------

``jrx_top_l2`` receives a link of two lanes (L = 2) for a 4-channel DAC
(M = 4), with two lane partitions behind the same register map. Everything in
this note holds for it with two lanes in place of four, except what this
section lists.

Ports of ``jrx_top_l2``
~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Clock
     - Function
   * - ``core_clk``, ``core_rst_n``, ``reg_clk``, ``reg_rst_n``
     - in
     -
     - clocks and resets, as on ``jrx_top``
   * - ``laneN_sd_data[131:0]``, ``laneN_sd_ready``
     - in
     - core
     - SerDes word and ready of lane N (N = 0 or 1)
   * - ``laneN_sd_reset``, ``laneN_sd_polarity``
     - out
     - core
     - SerDes requests of lane N (N = 0 or 1)
   * - ``sysref``
     - in
     - core
     - SYSREF, sampled on ``core_clk``
   * - ``dac_data[255:0]``
     - out
     - core
     - converter bus; converter ``c`` (0 to 3), sample ``k`` is
       ``dac_data[64c + 16k +: 16]``
   * - ``dac_valid``
     - out
     - core
     - ``dac_data`` carries released samples
   * - ``reg_req``, ``reg_we``, ``reg_addr[11:0]``, ``reg_wdata[31:0]``,
       ``reg_ack``, ``reg_rdata[31:0]``
     - in, out
     - reg
     - register port, as on ``jrx_top``
   * - ``scan_en``, ``test_mode``
     - in
     -
     - scan shift enable and test mode; both 0 in functional mode
   * - ``scan_in[10:0]``, ``scan_out[10:0]``
     - in, out
     -
     - scan chains: 4l to 4l+3 in lane l, 8 and 9 on ``core_clk`` at the
       top, 10 on ``reg_clk``

Outputs are driven from registers, and ``dac_data`` is zero in every cycle
in which ``dac_valid`` is low.

Samples and selects
~~~~~~~~~~~~~~~~~~~

The lane slots are ``8l + s`` for lanes 0 and 1, 16 in all, and the output
slots are ``4c + k`` for converters 0 to 3, 16 in all. Every output slot has
a 5-bit select of its own in ``XBAR_SEL``. A select of 0 to 15 names the
lane slot that its output slot carries. A select of 16 to 31 is kept and
reads back as written, and its output slot carries 0 in every cycle, with
``dac_valid`` as for every other slot. The reset map is the formula of
Samples, so lane 0 carries converters 0 and 1 and lane 1 carries converters
2 and 3. There is no build that switches converter pairs together.

A commit copies the 16 shadow selects to the active ones, at the copy edge
of Crossbar commit.

Register map
~~~~~~~~~~~~

The addresses are those of ``jrx_top``. Each field has the access, reset
value and function given in Registers, for the lanes and converters that the
derivative has. Bits not listed read 0.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Fields
     - Reset
   * - 0x000
     - ``ID``
     - [31:0]
     - 0x4A525832
   * - 0x004
     - ``CTRL``
     - [1:0] ``LANE_EN``, [8] ``REALIGN_EN``
     - 0
   * - 0x008
     - ``LINK``
     - [2:0] ``EMB_LEN``
     - 0
   * - 0x00C
     - ``RELEASE``
     - [6:0] ``OFFSET``, [22:16] ``REF_PHASE``
     - 0
   * - 0x010
     - ``SERDES``
     - [1:0] ``POLARITY``, [9:8] ``SD_RESET``
     - 0
   * - 0x014
     - ``STATUS``
     - [0] ``LEMC_ALIGNED``, [1] ``RUNNING``, [5:4] ``HEADER_LOCK``,
       [9:8] ``MB_LOCK``, [13:12] ``EMB_LOCK``
     - 0
   * - 0x018
     - ``EVENT``
     - [0] ``ALIGN_ERR``, [1] ``REALIGNED``, [2] ``SYSREF_MISMATCH``,
       [5:4] ``OVERRUN``, [9:8] ``LOCK_LOSS``, [13:12] ``UNCORRECTABLE``,
       [17:16] ``CORRECTED``, [20] ``SYSREF_SEEN``
     - 0
   * - 0x020, 0x024
     - ``PHASE`` 0 and 1
     - [6:0] ``PHASE``, [31] ``PHASE_VALID``
     - 0
   * - 0x030, 0x034
     - ``FEC_COUNT`` 0 and 1
     - [15:0] ``CORRECTED``, [31:16] ``UNCORRECTABLE``
     - 0
   * - 0x040
     - ``XBAR_COMMIT``
     - [0] ``COMMIT``
     - 0
   * - 0x080
     - ``XBAR_SEL`` 0
     - [8k + 4 : 8k], select of output slot ``k``
     - 0x06040200
   * - 0x084
     - ``XBAR_SEL`` 1
     - [8k + 4 : 8k], select of output slot ``4 + k``
     - 0x07050301
   * - 0x088
     - ``XBAR_SEL`` 2
     - [8k + 4 : 8k], select of output slot ``8 + k``
     - 0x0E0C0A08
   * - 0x08C
     - ``XBAR_SEL`` 3
     - [8k + 4 : 8k], select of output slot ``12 + k``
     - 0x0F0D0B09

Differences from ``jrx_top``
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Item
     - ``jrx_top``
     - ``jrx_top_l2``
   * - ``ID``
     - 0x4A525843 (``JRXC``)
     - 0x4A525832 (``JRX2``)
   * - Lane ports
     - ``lane0_sd_*`` to ``lane3_sd_*``
     - ``lane0_sd_*`` and ``lane1_sd_*``
   * - Converter bus
     - ``dac_data[511:0]``, converters 0 to 7, 512 bits a cycle
     - ``dac_data[255:0]``, converters 0 to 3, 256 bits a cycle
   * - Scan ports
     - ``[19:0]``, lanes on 0 to 15, top on 16 to 19
     - ``[10:0]``, lanes on 0 to 7, top on 8 to 10
   * - ``CTRL.LANE_EN``
     - [3:0]
     - [1:0]. Bits 3 and 2 read 0 and ignore writes. A write that differs
       from ``LANE_EN`` only there changes no lane enable, so it neither
       stops the output nor arms a release.
   * - ``SERDES``
     - ``POLARITY`` [3:0], ``SD_RESET`` [11:8]
     - [1:0] and [9:8]. Bits 3, 2, 11 and 10 read 0 and ignore writes.
   * - ``STATUS``
     - ``HEADER_LOCK`` [7:4], ``MB_LOCK`` [11:8], ``EMB_LOCK`` [15:12]
     - [5:4], [9:8] and [13:12]. Bits 7, 6, 11, 10, 15 and 14 read 0.
   * - ``EVENT``
     - ``OVERRUN`` [7:4], ``LOCK_LOSS`` [11:8], ``UNCORRECTABLE`` [15:12],
       ``CORRECTED`` [19:16]
     - [5:4], [9:8], [13:12] and [17:16]. Bits 7, 6, 11, 10, 15, 14, 19 and
       18 read 0, and a write of 1 there does nothing.
   * - ``PHASE`` 2 and 3 (0x028, 0x02C)
     - decision phases of lanes 2 and 3
     - read 0
   * - ``FEC_COUNT`` 2 and 3 (0x038, 0x03C)
     - counts of lanes 2 and 3, cleared by any write
     - read 0 and ignore writes
   * - ``XBAR_SEL`` 4 to 7 (0x090 to 0x09C)
     - selects of converters 4 to 7
     - read 0 and ignore writes
   * - Select values
     - 0 to 31, each a lane slot
     - 0 to 15 name a lane slot. 16 to 31 read back as written and play 0.
   * - Converter pairs
     - switched together in the ``XBAR_SLOTS = 16`` build
     - never, since every output slot has a select of its own
   * - Commit
     - copies 32 selects
     - copies 16 selects
   * - Release
     - issued to the enabled lanes among four
     - issued to the enabled lanes among two, with at least one of lanes 0
       and 1 enabled

The release latency (6 cycles on every lane), the timing of the lane stream,
SYSREF and the LEMC, the register port, the rules where requests meet, the
resets and test mode are those of ``jrx_top``.
