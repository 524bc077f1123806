Interface
=========

Sabaean-EGF is seen from outside through four port groups: the detection stream
``det_``, the grid stream ``grid_``, the register slave ``cfg_`` and the clock,
reset and scan pins. Everything that a testbench needs to predict the block's
outputs is given here. Arithmetic that is not written out exactly here is
defined by the reference model (``model/egf_model.py``), which this page and
the model share.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - description
   * - ``clk``
     - in
     - 1
     -
     - main clock, 1.067 GHz (937 ps) or 1.2 GHz (833 ps) by speed grade
   * - ``clk_cfg``
     - in
     - 1
     -
     - register clock, ``clk`` divided by two outside the block (1874 or
       1666 ps)
   * - ``rst_n``
     - in
     - 1
     -
     - reset of the ``clk`` domain, active low, asynchronous at the port
   * - ``rst_cfg_n``
     - in
     - 1
     -
     - reset of the ``clk_cfg`` domain, active low, asynchronous at the port
   * - ``det_tvalid``
     - in
     - 1
     - ``clk``
     - detection beat valid
   * - ``det_tready``
     - out
     - 1
     - ``clk``
     - detection beat accepted; driven from a register
   * - ``det_tdata``
     - in
     - 128
     - ``clk``
     - detection, layout below
   * - ``det_tid``
     - in
     - 2
     - ``clk``
     - radar number 0 to 3
   * - ``det_tlast``
     - in
     - 1
     - ``clk``
     - accepted and ignored
   * - ``grid_tvalid``
     - out
     - 1
     - ``clk``
     - grid beat valid
   * - ``grid_tready``
     - in
     - 1
     - ``clk``
     - grid beat taken
   * - ``grid_tdata``
     - out
     - 256
     - ``clk``
     - 32 grid cells, layout below
   * - ``grid_tlast``
     - out
     - 1
     - ``clk``
     - last beat of a pass (row 255, word 3)
   * - ``grid_tuser``
     - out
     - 1
     - ``clk``
     - first beat of a pass (row 0, word 0)
   * - ``cfg_awvalid``, ``cfg_awready``, ``cfg_awaddr[11:0]``
     - in, out, in
     -
     - ``clk_cfg``
     - AXI4-Lite write address
   * - ``cfg_wvalid``, ``cfg_wready``, ``cfg_wdata[31:0]``, ``cfg_wstrb[3:0]``
     - in, out, in, in
     -
     - ``clk_cfg``
     - AXI4-Lite write data
   * - ``cfg_bvalid``, ``cfg_bready``, ``cfg_bresp[1:0]``
     - out, in, out
     -
     - ``clk_cfg``
     - AXI4-Lite write response
   * - ``cfg_arvalid``, ``cfg_arready``, ``cfg_araddr[11:0]``
     - in, out, in
     -
     - ``clk_cfg``
     - AXI4-Lite read address
   * - ``cfg_rvalid``, ``cfg_rready``, ``cfg_rdata[31:0]``, ``cfg_rresp[1:0]``
     - out, in, out, out
     -
     - ``clk_cfg``
     - AXI4-Lite read data
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable, low in functional mode
   * - ``scan_in[7:0]``
     - in
     - 8
     -
     - scan chain inputs
   * - ``scan_out[7:0]``
     - out
     - 8
     -
     - scan chain outputs, tied low in the RTL and driven by the chains after stitching

Every output is driven from a register. The AXI4-Lite outputs are registers
clocked by ``clk_cfg``, and the stream outputs are registers clocked by
``clk``.

Clocks
------

``clk_cfg`` is ``clk`` divided by two outside the block. Its rising edges
coincide with every other rising edge of ``clk`` at the ports, within the skew
given in the integration notes. Every path between the two clocks is
synchronous and is timed by the timer, so no crossing in the block has a
synchronizer except the two reset inputs. A ``clk_cfg`` register that changes
is seen by ``clk`` logic on the next ``clk`` edge. A ``clk`` register read by
``clk_cfg`` logic is sampled as a level on a ``clk_cfg`` edge. Requests from
``clk_cfg`` to ``clk`` are levels that stay high until the ``clk`` side answers
with a level, so that no event is seen twice or lost.

Detection beat
--------------

One beat carries one detection. ``det_tid`` names the radar.

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - format
   * - 31:0
     - ``timestamp``
     - radar-local time, unsigned 32-bit microseconds
   * - 47:32
     - ``azimuth``
     - angle in the radar's frame, unsigned 16-bit fraction of a turn, counter-clockwise
   * - 64:48
     - ``range``
     - unsigned 17-bit, 5 mm units (up to 655.35 m)
   * - 71:65
     - reserved
     - ignored
   * - 79:72
     - ``snr``
     - unsigned 8-bit, compared with the radar's ``SNR_MIN``
   * - 127:80
     - reserved
     - ignored

``det_tready`` is a register. It is low while the ``clk`` domain is in reset,
while the block is disarmed, during the grid clear and while the input buffer
is full. The input buffer holds two beats. A beat whose radar queue is full
stays at the head of the buffer, and later beats of any radar wait behind it.

Grid beat
---------

A pass sends the whole grid, 1024 beats in raster order: row 0 words 0 to 3,
then row 1, up to row 255. Word ``w`` of row ``r`` holds columns ``32w`` to
``32w + 31``. Cell ``c`` of the word is in ``grid_tdata[8c+7:8c]`` as a signed
8-bit log-odds value in 1/16 units. ``grid_tuser`` is high on the first beat
and ``grid_tlast`` on the last. The value sent is the cell at the end of the
epoch, before aging. ``grid_tvalid`` stays high until the beat is taken or a
reset takes effect, and ``grid_tdata``, ``grid_tlast`` and ``grid_tuser`` do
not change while a beat waits. Back-pressure of any length and pattern is allowed. With ``grid_tready`` held high,
the 1024 beats of a pass leave on consecutive cycles.

Stream timing
~~~~~~~~~~~~~

A pass reads the grid ahead of its beats. From the cycle in which the pass
starts, the block reads one word a cycle in beat order, except in two cases.
No word is read in a cycle that begins with four words held, where a word is
held from the cycle after its read until its beat is taken. No word is read
four cycles after the read of a word in the same bank, because that cycle
writes the earlier word back aged. Row ``r`` lies in bank ``r mod 4``, so the
four words of a row share a bank.

The beat of a word read in cycle ``c`` is presented in cycle ``c + 3``, or in
the cycle after the beat before it is taken if that is later. It is then
taken in the first cycle with ``grid_tready`` high. ``grid_tready`` therefore
moves a beat only through the takes, and a word that reaches an empty output
is presented in cycle ``c + 3`` whether ``grid_tready`` is high or low.

.. list-table::
   :header-rows: 1

   * - case
     - beats seen at the port
   * - ``grid_tready`` held high
     - a word is read every cycle, and the 1024 beats leave on consecutive
       cycles
   * - a beat waits while four words have been held for four cycles, then
       ``grid_tready`` stays high
     - the waiting beat and the three behind it leave on four consecutive
       cycles, the reads resume in the cycle after the first of them, and
       the stream goes on without a gap
   * - ``grid_tready`` low in some cycles and high in others
     - reads spread out, and a read that meets the write-back of its bank
       waits one cycle, so the stream can show a gap while ``grid_tready`` is
       high; the gap ends three cycles after the read whatever
       ``grid_tready`` does
   * - first beat of a pass
     - presented three cycles after the first read. The cycle in which a pass
       starts is not seen at the ports, so the first read is known only when
       the first beat does not follow the last beat of the previous pass at
       once

Releases 2.0 and 3.0 have this timing at both grades.

Grid geometry
-------------

The grid has 256 rows along the vehicle's x axis (forward) and 128 columns
along its y axis (left). A cell is 0.4 m, which is 80 position units. The
corner of cell (0, 0) is at (``GRID_ORIGIN_X``, ``GRID_ORIGIN_Y``) in the
vehicle frame at the epoch end, so the grid covers x from ``GRID_ORIGIN_X``
to ``GRID_ORIGIN_X + 20480`` and y from ``GRID_ORIGIN_Y`` to
``GRID_ORIGIN_Y + 10240``.

Formats
-------

.. list-table::
   :header-rows: 1

   * - quantity
     - format
   * - time
     - unsigned 32-bit microseconds; two times are compared by the sign of their 32-bit difference
   * - position
     - signed 18-bit, 5 mm units
   * - angle
     - unsigned 16-bit fraction of a turn; sums wrap
   * - sine and cosine
     - signed 16-bit, 2^14 is 1.0
   * - velocity
     - signed 16-bit, 2^-21 position units per microsecond (about 2.4 mm/s)
   * - yaw rate
     - signed 16-bit, 2^-36 turns per microsecond
   * - drift
     - signed 32-bit, 2^-32 per microsecond of radar time
   * - log-odds
     - signed 8-bit, 1/16 units, saturating at -127 and +127
   * - weight
     - unsigned 8-bit, 2^8 is 1.0

``round(v / 2^n)`` rounds to the nearest integer with ties away from zero.
``a <|> b`` below is the signed 32-bit difference ``a - b`` taken modulo 2^32.
Time ``a`` is before time ``b`` when ``a <|> b`` is negative.

Processing
----------

Ingress
~~~~~~~

For a beat of radar ``i`` with timestamp ``t``:

1. The corrected time is
   ``T = t + OFFSET[i] + round((t <|> REF[i]) * DRIFT[i] / 2^32)``
   modulo 2^32, with the product exact in 64 bits. The three values are the
   radar's committed set, taken together for each detection when it leaves
   the input buffer.
2. If the radar's watermark is valid and ``T`` is before it, the detection is
   dropped and ``DROP_OLD[i]`` counts it.
3. Otherwise the watermark becomes ``T`` and valid. If ``snr < SNR_MIN[i]``
   the detection is then dropped and ``DROP_WEAK[i]`` counts it, and
   otherwise it is written to radar ``i``'s queue. A weak detection still
   moves the watermark, so a radar that sends only weak detections does not
   hold the merger.

A beat leaves the input buffer at the ``clk`` edge after it is taken, unless
it waits for room in its radar's queue or behind another beat, and a head
refill can delay it by one cycle. Every beat waits for room in its radar's
queue, including one that will be dropped. ``SNR_MIN`` is sampled when the
beat leaves the input buffer. The
radar's timeout counter restarts when a beat of that radar leaves the input
buffer and at arming. A radar is timed out when its counter has reached
``TIMEOUT`` cycles of ``clk``. A radar's watermark valid bit is cleared when
the radar is timed out and its queue is empty, and whenever the block is
disarmed. A beat reaches the watermark at most 16 cycles after it leaves the
input buffer, which is why ``TIMEOUT`` has a lower limit of 64.

Radar enable
~~~~~~~~~~~~

``RADAR_ENABLE`` came with the ECO of release 1.2 and is in the RTL from
release 2.0. In releases 1.0 and 1.1, 0x03C is not a register, so an access
to it gets ``SLVERR``. With every bit set, which is the reset value, the block
behaves exactly as without the register.

A write of ``RADAR_ENABLE`` follows the other read-write registers: it needs
``cfg_wstrb`` all ones, it is not drained, bits [31:4] are ignored and read as
zero, and it lands at the edge at which its response becomes valid. The
``clk`` side takes the register through one register of its own clock in every
cycle, so a beat that reaches the head of the input buffer within two ``clk``
cycles of that edge may see either value.

While bit ``i`` is clear, radar ``i`` is disabled:

- A beat of radar ``i`` at the head of the input buffer leaves it in that
  cycle, whatever the room in its queue and whether or not the queues stall,
  and is dropped. It is not written, does not move the watermark, is not
  compared with ``SNR_MIN[i]``, and no counter counts it. Beats of a disabled
  radar therefore never hold ``det_tready`` low, and the beats of the other
  radars keep their order and outcome.
- The radar's timeout counter is held at zero, as while the block is
  disarmed, so that setting the bit again starts its count from zero and the
  merger waits up to ``TIMEOUT`` cycles for the radar's first beat.
- While the block is armed, the radar is timed out from the cycle after its
  bit is seen clear with its queue empty, counting the entries still inside
  ingress (the count of the full rule). The merger's release and close rules,
  the clearing of the watermark valid bit and ``STATUS`` bit 6 read "timed
  out" this way.

A beat that has left the input buffer before its radar is disabled is
therefore written or dropped by the usual rules and merged by them, and its
radar holds the merger until that entry has been released or dropped. A
disable can never make such a beat late.

The register meets the rest of the block as follows. An epoch may close as
soon as every disabled radar has emptied its queue, since such a radar no
longer holds the close. A close still needs a radar with a head or a valid
watermark at or after the epoch end, so while the block is armed and every
radar is disabled with an empty queue no epoch closes and ``STATUS`` bit 6 is
high. The next close follows once an enabled radar's detections reach the
epoch end. A write of ``RADAR_ENABLE`` while a drained write waits is not
accepted until that write is answered. A ``clk`` reset leaves the register as
it is, and after the reset the ``clk`` side takes its value again, so a
disabled radar stays disabled. ``rst_cfg_n`` sets the register to 0xF.

Queues
~~~~~~

Each radar has a queue of 128 entries in SRAM and two head entries in
registers, 130 in all. An entry holds ``T``, ``azimuth`` and ``range``. A
radar's queue is full when it holds 130 entries, counting those still inside
ingress.

Merger
~~~~~~

The merger looks at the radars' oldest entries (heads). ``pending[j]`` is the
number of radar ``j``'s entries that ingress has written and the merger has not
yet released or dropped. The candidate is the oldest head. Between equal
times the lower radar number wins.

A head that is before the release floor is dropped and counted in
``DROP_LATE[j]``, before the next release or close, however far the heads
lie apart. Where several heads are before the floor, the lowest radar's is
dropped first. Whether it is dropped during a pause is free. The release floor is valid from arming, and is then
``EPOCH_END0 - EPOCH_LEN``. It becomes the time of each released
detection and the epoch end at each close.

The candidate, from radar ``i`` at time ``T`` before the epoch end ``E``
(``T <|> E`` negative), is released when every other radar ``j``
satisfies one of:

- radar ``j`` has a head;
- ``pending[j]`` is zero and radar ``j`` is timed out;
- ``pending[j]`` is zero, its watermark is valid, and the watermark is after
  ``T`` (for ``j < i``) or at or after ``T`` (for ``j > i``).

A radar with entries that have not reached its heads holds the merger until
they do.

The epoch closes when no candidate is before ``E`` and every radar ``j``
satisfies one of:

- radar ``j`` has a head at or after ``E``;
- ``pending[j]`` is zero and radar ``j`` is timed out;
- ``pending[j]`` is zero and its watermark is valid and at or after ``E``;

and at least one radar has a head or a valid watermark at or after ``E``. A
detection at exactly ``E`` therefore belongs to the next epoch. At the close
the merger issues a close token behind the last detection, the release floor
becomes ``E``, and ``E`` advances by ``EPOCH_LEN``. ``EPOCH_LEN`` and
``TIMEOUT`` are taken at arming and at each close, so a write within a few
cycles of a close may apply at that close or the next. ``EPOCH_END0`` is taken
only at arming. The committed ego set is taken at arming and at each close,
so a ``COMMIT_EGO`` within a few cycles of a close may apply to either epoch.

While the block is armed and every radar is timed out with an empty queue,
the epoch cannot close, and ``STATUS`` bit 6 is high. When detections return
after a silence of ``N`` epoch lengths, ``N`` passes of an empty epoch follow
back to back. After
a silence of more than 2^31 us of corrected time software must reset the
``clk`` side and arm again, since times can no longer be compared with the
epoch end.

The merger issues at most one release or close token every eight cycles.
Dropping a head uses no such slot. The merger pauses (releases nothing and
closes nothing) while the block is disarmed, during the grid clear, from a
close until its pass has ended, and while a drain is requested.

Compensation and sensor model
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

For a released detection of radar ``i`` at time ``T`` with range ``rho`` and
azimuth ``az``, in the epoch that ends at ``E``:

.. code-block:: text

   dt  = E <|> T                                   (1 to EPOCH_LEN)
   phi = az + MOUNT_YAW[i]                         (mod 2^16)
   x   = MOUNT_X[i] + round(rho * cos(phi) / 2^14)
   y   = MOUNT_Y[i] + round(rho * sin(phi) / 2^14)
   dx  = round(VX * dt / 2^21)
   dy  = round(VY * dt / 2^21)
   psi = round(YAW_RATE * dt / 2^20)               (mod 2^16)
   xr  = x - dx
   yr  = y - dy
   xe  = round(cos(psi) * xr / 2^14) + round(sin(psi) * yr / 2^14)
   ye  = round(cos(psi) * yr / 2^14) - round(sin(psi) * xr / 2^14)
   row = floor((xe - GRID_ORIGIN_X) / 80)
   col = floor((ye - GRID_ORIGIN_Y) / 80)
   bin = min(rho >> 11, 15)
   inc = INCREMENT[i][bin]

Every sum is exact (no intermediate value wraps). ``VX``, ``VY`` and
``YAW_RATE`` are the ego set taken at the start of the epoch (at arming or at
the close that began it).

Sine comes from a table of 256 entries with linear interpolation. The table is
``S[k] = round(2^14 * sin(2 pi k / 256))``, built from its first quarter
(``S[k]`` for ``k`` from 0 to 64) by symmetry, so that ``S[128 - k] = S[k]``
and ``S[k + 128] = -S[k]`` hold exactly. For an angle ``a`` with
``k = a[15:8]`` and ``f = a[7:0]``:

.. code-block:: text

   sin(a) = S[k] + round((S[(k + 1) mod 256] - S[k]) * f / 2^8)
   cos(a) = sin(a + 16384)                         (mod 2^16)

The footprint is 8 by 8 cells, rows ``row - 4`` to ``row + 3`` and columns
``col - 4`` to ``col + 3``. Kernel row ``m`` (0 to 7) is grid row
``row - 4 + m`` and kernel column ``n`` is grid column ``col - 4 + n``.

.. code-block:: text

   rowp[m]     = round(inc * ROW_WEIGHT[m] / 2^8)      (signed 8-bit)
   delta[m][n] = round(rowp[m] * COL_WEIGHT[n] / 2^8)  (signed 8-bit)
   cell        = min(127, max(-127, cell + delta[m][n]))

Cells outside the grid are left alone. A footprint row outside the grid
(row below 0 or above 255) writes nothing, but it still takes its slots and
counts as written in ``UPDATE_ROWS`` and ``UPDATE_CYCLES``, and a detection
whose footprint lies wholly outside the grid still counts in ``LATENCY``. The
detections of an epoch update the grid in release order. Every cell of one footprint is updated once, so the
order of rows inside a footprint does not change the result.

Grid pass and aging
~~~~~~~~~~~~~~~~~~~

After a close the pass starts once the last detection of the epoch has been
written. It sends every word as described under Grid beat and writes each cell
back as ``round(cell * AGING / 2^8)``. ``AGING`` is taken at the start of each
pass, so a write within a few cycles of the start may apply to either pass. The merger resumes after the last word of the pass is written back, so
the next epoch's detections see the aged grid.

Latency and throughput
~~~~~~~~~~~~~~~~~~~~~~

The first footprint row of a detection is written 17 cycles after its release,
at every column and whatever the traffic, since each row owns fixed read and
write slots in its bank. The count runs from the clock edge that loads the
release register to the edge at which the SRAM writes word B of the first
row. ``LATENCY`` records the largest such count seen since
the last reset of either domain. A saturated epoch updates eight cells a cycle,
one a lane. ``UPDATE_ROWS`` and ``UPDATE_CYCLES`` are taken at the start of
each pass and held until the next, and the lane use of the epoch is
``8 * UPDATE_ROWS / (LANES * UPDATE_CYCLES)``, since every footprint row uses
eight lane slots, masked cells included. ``UPDATE_CYCLES`` counts the cycles
from the first to the last in which a row pass does its last write, both
included. At eight lanes a row is one pass. ``LANES`` reads in ``STATUS``.

The figures above are for eight lanes. At four lanes a row takes two passes on
consecutive cycles, releases are 16 cycles apart, and the latency in
``LATENCY`` is fixed at 19 cycles.

Reset and start
---------------

.. list-table::
   :header-rows: 1

   * - event
     - effect
     - minimum length
   * - ``rst_n`` low
     - the ``clk`` domain is reset: the input buffer, ingress, queues, merger,
       pipeline, rasterizer and stream-out are emptied, watermarks, floor and
       epoch are invalid, counters and ``LATENCY`` are cleared, the block is
       disarmed. Registers, shadows, committed sets and tables keep their
       values. When it ends, the grid is cleared to zero, which takes at most
       300 cycles. The ``clk_cfg`` side accepts no write while the ``clk`` side is in
       reset, and a read still answers.
     - 8 cycles of ``clk``
   * - ``rst_cfg_n`` low
     - every register, shadow and table takes its default, the AXI4-Lite
       slave is idle and accepts nothing, an access whose response has not
       been taken is dropped, and the ``clk`` side does all that a ``clk``
       reset does, including the grid clear after it ends.
     - 8 cycles of ``clk_cfg``

Both resets are asynchronous at the ports and act after a two-stage
synchronizer in their own domain, with both clocks running. After the reset
the block is disarmed: ``det_tready`` is low, and nothing is released, closed
or sent. A write of ``START`` arms it once the grid clear has ended. Arming
loads ``E = EPOCH_END0``, takes ``EPOCH_LEN``, ``TIMEOUT`` and the committed
ego set, validates the floor at ``EPOCH_END0 - EPOCH_LEN`` and restarts every
timeout counter. ``START`` while armed has no effect. ``START`` stays pending
until the ``clk`` side has armed, so a ``START`` that is answered and then
meets a ``clk`` reset arms the block once that reset and its clear end.

A ``clk`` reset takes effect at the fourth rising edge of ``clk`` after
``rst_n`` falls. ``det_tready`` and ``grid_tvalid`` are low from that edge,
and the register block sees the reset at most two ``clk_cfg`` edges later. A
``START`` accepted in that window either arms the block before the reset, and
is then lost, or is still pending and arms it after the reset. Both outcomes
are allowed. Beats taken up to that edge are discarded, and a pass that is
open ends without its last beat. A ``clk_cfg`` reset takes effect at the third
rising edge of ``clk_cfg`` after ``rst_cfg_n`` falls, on the register side
and on the ``clk`` side alike. Software writes ``START`` after ``STATUS``
shows the ``clk`` side out of reset and the clear done.

Registers
---------

Addresses are byte addresses. ``cfg_awaddr[1:0]`` and ``cfg_araddr[1:0]`` are
ignored. A write needs ``cfg_wstrb`` all ones. An access to an address not
listed, a write to a read-only register, a write with another ``cfg_wstrb`` and
an illegal ``EPOCH_LEN`` or ``TIMEOUT`` get ``SLVERR`` (``2'b10``) and change nothing. A read
of such an address returns zero. Unused bits read as zero, and signed fields
read back sign-extended.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - bits
   * - 0x000
     - ``ID``
     - RO
     - 0x45474601
     -
   * - 0x004
     - ``CONTROL``
     - WO
     - 0
     - [0] ``START``, [1] ``COMMIT_TIME``, [2] ``COMMIT_EGO``, [3] ``COMMIT_POSE``; reads 0
   * - 0x008
     - ``STATUS``
     - RO
     - see bits
     - [0] armed, [1] grid clear running, [2] pass running, [3] ``START`` pending,
       [4] ``clk`` side in reset, [5] drain running (in reads taken from the
       second ``clk_cfg`` edge after a drained write is taken up to the edge
       of its response, both included), [6] armed, and every radar timed out
       with an empty queue, [11:8] ``LANES``
   * - 0x00C
     - ``EPOCH_END0``
     - RW
     - 0
     - [31:0] end time of the first epoch
   * - 0x010
     - ``EPOCH_LEN``
     - RW
     - 100000
     - [19:0] epoch length in microseconds, 1 to 1048575; 0 or a higher value is refused
   * - 0x014
     - ``TIMEOUT``
     - RW
     - 1000000
     - [23:0] cycles of ``clk`` of silence after which a radar is timed out,
       64 or more. A lower value is refused, and bits [31:24] are ignored (see
       Timeout by grade)
   * - 0x018
     - ``AGING``
     - RW
     - 224
     - [7:0] aging factor
   * - 0x01C
     - ``GRID_ORIGIN_X``
     - RW, drained
     - -10240
     - [17:0] signed position
   * - 0x020
     - ``GRID_ORIGIN_Y``
     - RW, drained
     - -5120
     - [17:0] signed position
   * - 0x024
     - ``LATENCY``
     - RO
     - 0
     - [7:0] largest release-to-first-row latency in cycles
   * - 0x028
     - ``EPOCH_COUNT``
     - RO
     - 0
     - [15:0] closes since reset, wrapping
   * - 0x02C
     - ``RELEASE_COUNT``
     - RO
     - 0
     - [15:0] released detections since reset, wrapping
   * - 0x030
     - ``EGO_VX``
     - RW shadow
     - 0
     - [15:0] signed velocity along x
   * - 0x034
     - ``EGO_VY``
     - RW shadow
     - 0
     - [15:0] signed velocity along y
   * - 0x038
     - ``EGO_YAW_RATE``
     - RW shadow
     - 0
     - [15:0] signed yaw rate
   * - 0x03C
     - ``RADAR_ENABLE``
     - RW
     - 0xF
     - [3:0] bit ``i`` enables radar ``i`` (from release 1.2, see Radar
       enable)
   * - 0x040 + 0x20 i
     - ``OFFSET[i]``
     - RW shadow
     - 0
     - [31:0] signed
   * - 0x044 + 0x20 i
     - ``DRIFT[i]``
     - RW shadow
     - 0
     - [31:0] signed
   * - 0x048 + 0x20 i
     - ``REF[i]``
     - RW shadow
     - 0
     - [31:0] radar-local reference time
   * - 0x04C + 0x20 i
     - ``SNR_MIN[i]``
     - RW
     - 0
     - [7:0]
   * - 0x050 + 0x20 i
     - ``MOUNT_X[i]``
     - RW shadow
     - 0
     - [17:0] signed position
   * - 0x054 + 0x20 i
     - ``MOUNT_Y[i]``
     - RW shadow
     - 0
     - [17:0] signed position
   * - 0x058 + 0x20 i
     - ``MOUNT_YAW[i]``
     - RW shadow
     - 0
     - [15:0] angle
   * - 0x0C0 + 4 i
     - ``DROPS[i]``
     - RO
     - 0
     - [15:0] ``DROP_OLD``, [31:16] ``DROP_LATE``, each saturating
   * - 0x0D0 + 4 i
     - ``DROP_WEAK[i]``
     - RO
     - 0
     - [15:0] saturating
   * - 0x0E0
     - ``UPDATE_ROWS``
     - RO
     - 0
     - [31:0] footprint rows written in the last closed epoch
   * - 0x0E4
     - ``UPDATE_CYCLES``
     - RO
     - 0
     - [31:0] cycles from the first to the last footprint row written in the
       last closed epoch, both counted; 0 for an epoch without detections
   * - 0x100, 0x104
     - ``ROW_WEIGHT``
     - RW, drained
     - 32, 96, 192, 255, 255, 192, 96, 32
     - byte ``b`` of 0x100 is ``ROW_WEIGHT[b]``, of 0x104 ``ROW_WEIGHT[4 + b]``
   * - 0x108, 0x10C
     - ``COL_WEIGHT``
     - RW, drained
     - as ``ROW_WEIGHT``
     - as ``ROW_WEIGHT``
   * - 0x200 + 0x10 i + 4 q
     - ``INCREMENT[i]``
     - RW, drained
     - 8 in every byte
     - byte ``b`` is the signed increment of range bin ``4q + b``

``i`` is the radar number 0 to 3 and ``q`` is 0 to 3.

Timeout by grade
~~~~~~~~~~~~~~~~

``TIMEOUT`` is the one register that software sets in ``clk`` cycles, so the
time that it stands for depends on the speed grade. ``EPOCH_LEN`` and the
other times that software sets are microseconds of corrected time, and the
cycle counts that the block reports (``LATENCY``, ``UPDATE_CYCLES``) are the
same at both grades. Software sets ``TIMEOUT``
from the clock rate, as the wanted time divided by the ``clk`` period and
rounded up. A silence of 900 us, for example, is 960,513 cycles at 1.067 GHz
and 1,080,433 at 1.2 GHz. Left at its reset value, a radar silent for 900 us
times out at 1.2 GHz and not at 1.067 GHz.

.. list-table::
   :header-rows: 1

   * - ``TIMEOUT``
     - cycles
     - at 1.067 GHz (937 ps)
     - at 1.2 GHz (833 ps)
   * - reset value
     - 1,000,000
     - 937 us
     - 833 us
   * - lowest accepted
     - 64
     - 60.0 ns
     - 53.3 ns
   * - highest
     - 16,777,215
     - 15.72 ms
     - 13.98 ms

Shadow registers read back what was written. ``COMMIT_TIME`` copies every
radar's ``OFFSET``, ``DRIFT`` and ``REF`` into the set that ingress uses, and
each detection uses one set whole. ``COMMIT_EGO`` copies the three ego
registers into the committed set, which the ``clk`` side takes at the start
write and at every close. ``COMMIT_POSE`` copies every radar's ``MOUNT_X``,
``MOUNT_Y`` and ``MOUNT_YAW`` into the live pose set, and is drained. Several
bits of one ``CONTROL`` write act together.

A drained write is applied between detections. The slave holds the write
response, the merger pauses, and once the last released detection has been
written to the grid the write takes effect and is answered. Every detection
therefore sees the table and pose values of before or after the write, never
a mixture. A drained write while the block is disarmed is answered within a
few cycles, and otherwise once the last released detection has been written,
at most 40 cycles of ``clk`` after its release. Reads are served while a
drained write is held, and read the old value of the written register. A
drained write whose drain has not completed when a ``clk`` reset takes effect
is applied and answered after that reset ends. One whose drain has completed
is answered at once, during the reset if it has begun.

The slave takes a request on the ``clk_cfg`` edge at which its valid and ready
are both high. A read returns the register's value from before the edge at
which it is taken. A write lands at the edge at which its response becomes
valid, which for a write that is not drained is the edge at which it is taken.
A read taken at or before that edge returns the old value, and one taken after
it the new value.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - AXI4-Lite read and write valid in the same cycle, any addresses
     - the read returns the value from before the edge at which the read is
       taken
   * - a write address without its data, or data without an address
     - nothing is accepted until both are valid, and ``cfg_awready`` and
       ``cfg_wready`` are equal in every cycle
   * - a second write while a drained write waits
     - not accepted until the first is answered
   * - a table or pose write during saturated traffic
     - applied between two detections, as above; no detection is lost
   * - two updates of one grid word in consecutive footprint rows of one bank
     - the second read follows both writes of the first, so both updates are
       applied in release order
   * - a detection with a time equal to another radar's
     - the lower radar number is released first
   * - a detection at exactly the epoch end
     - belongs to the next epoch
   * - a detection older than its radar's watermark
     - dropped at ingress and counted in ``DROP_OLD``
   * - a head before the release floor (late after a timeout or a close)
     - dropped and counted in ``DROP_LATE``
   * - a close while the grid stream is back-pressured
     - the pass waits for ``grid_tready``, the merger stays paused until the
       pass ends, and detections wait in the queues and, once those are full,
       behind ``det_tready``
   * - a beat whose radar queue is full
     - waits at the head of the input buffer; other radars' beats wait behind it
   * - ``START`` during the grid clear
     - pending, arms the block when the clear ends
   * - a write while the ``clk`` side is in reset
     - not accepted until that reset ends
   * - a beat of a disabled radar whose queue is full
     - leaves the input buffer at once and is dropped; the stream is not held
   * - a radar disabled with entries in its queue or inside ingress
     - those entries are merged by the usual rules; the radar is timed out once they are gone
   * - ``RADAR_ENABLE`` written within two ``clk`` cycles of a beat reaching the head
     - the beat is taken or dropped by either value
