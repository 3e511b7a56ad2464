karaka_sinc interface
=====================

This note gives what is seen at the ports and registers of ``karaka_sinc``:
the ports, the three protocols, the register map, and the outcome wherever
two requests can meet on one address or resource. It is the reference for
the testbench and the reference model. The internal structure is in
doc/plan.rst.

Ports
-----

All ports are single-ended and active high unless the name ends in ``_n``.
Inputs are sampled and outputs launched on the rising edge of the clock in
the third column.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - ``clk_bi``
     - in
     - 1
     -
     - Band-interleaved word clock, 833 ps, from synthesizer A
   * - ``clk_sb``
     - in
     - 1
     -
     - Single-band word clock, 1000 ps, from synthesizer B
   * - ``clk_ras``
     - in
     - 1
     -
     - Rasterizer clock, 833 ps
   * - ``clk_cfg``
     - in
     - 1
     -
     - Register port clock, 4000 ps
   * - ``scan_clk``
     - in
     - 1
     -
     - Tester clock, 10 ns, used only when ``test_mode`` is high
   * - ``rst_core_n``
     - in
     - 1
     - async
     - Core reset (writer, banks, positions, pipeline, clock switch)
   * - ``rst_ras_n``
     - in
     - 1
     - async
     - Rasterizer-side reset
   * - ``rst_cfg_n``
     - in
     - 1
     - async
     - Register reset
   * - ``in_clk``
     - out
     - 1
     -
     - ``clk_core`` forwarded to the window selector's ingest registers
   * - ``in_valid``
     - in
     - 1
     - clk_core
     - Ingest beat valid
   * - ``in_ready``
     - out
     - 1
     - clk_core
     - Ingest beat accepted when high with ``in_valid``
   * - ``in_first``
     - in
     - 1
     - clk_core
     - High on the first beat of each segment
   * - ``in_data``
     - in
     - 128
     - clk_core
     - Sixteen signed 8-bit samples, sample j in bits 8j+7 to 8j
   * - ``in_tag``
     - in
     - 8
     - clk_core
     - Frame tag, taken on beat 0 of a segment by the count
   * - ``out_valid``
     - out
     - 1
     - clk_ras
     - Output group valid
   * - ``out_ready``
     - in
     - 1
     - clk_ras
     - Rasterizer accepts the group when high with ``out_valid``
   * - ``out_data``
     - out
     - 48
     - clk_ras
     - Four signed 12-bit points, point i in bits 12i+11 to 12i
   * - ``out_mark``
     - out
     - 4
     - clk_ras
     - Trigger marker, bit i for point i
   * - ``out_tag``
     - out
     - 8
     - clk_ras
     - Frame tag of the group
   * - ``reg_req``
     - in
     - 1
     - clk_cfg
     - Register request
   * - ``reg_write``
     - in
     - 1
     - clk_cfg
     - 1 for a write, 0 for a read
   * - ``reg_addr``
     - in
     - 12
     - clk_cfg
     - Byte address, bits 1:0 ignored
   * - ``reg_wdata``
     - in
     - 32
     - clk_cfg
     - Write data
   * - ``reg_ack``
     - out
     - 1
     - clk_cfg
     - Access complete, high for one cycle
   * - ``reg_rdata``
     - out
     - 32
     - clk_cfg
     - Read data, valid while ``reg_ack`` is high
   * - ``test_mode``
     - in
     - 1
     - static
     - Selects ``scan_clk`` for every clock and fixes the clock switch
   * - ``scan_en``
     - in
     - 1
     - scan_clk
     - Scan shift enable, also the test enable of every clock gate
   * - ``scan_in``
     - in
     - 16
     - scan_clk
     - Scan chain inputs
   * - ``scan_out``
     - out
     - 16
     - scan_clk
     - Scan chain outputs (low in the RTL, the last flop of each chain after
       stitching, and defined only in test mode)

``in_clk`` is taken from the ``clk_core`` tree, so that the window selector
launches ``in_data`` and samples ``in_ready`` on the same edges as the block,
in both rate modes and across a rate switch. The window selector must clock
its ingest registers from ``in_clk`` and not pick a source of its own.

Ingest protocol
---------------

A beat is transferred on each rising ``clk_core`` edge where ``in_valid``
and ``in_ready`` are both high. ``in_data``, ``in_first`` and ``in_tag`` must
be stable while ``in_valid`` is high and ``in_ready`` is low, and
``in_valid`` must not fall before the beat is taken. ``in_ready`` does not
depend on ``in_valid``.

A segment is 256 beats (4,096 samples). ``in_first`` is high on beat 0 of
every segment and low on the others. A segment's tag is ``in_tag`` on its
beat 0 by the count.

``in_ready`` is high only while a run is in progress, the bank for the next
segment is free or filling, and fewer than SEGMENTS segments have been
completed in this run. After a START, the writer takes beats and discards
them until a beat with ``in_first`` high. That beat is beat 0 of segment 0.
From then on the writer counts beats: segment s is written to bank s mod 4,
beat b to word b. An accepted beat whose ``in_first`` disagrees with the
count (high on beat 1 to 255, or low on beat 0 after segment 0) sets
STATUS.ERR_FRAMING and is written by the count.

``in_ready`` can stay high for one cycle after a run ends, and a beat
taken in that cycle is discarded.

``in_ready`` is low in every cycle in which ``rst_core_n`` is asserted,
including the cycle in which it is asserted, because it is gated by the
asynchronously asserted output of the core reset synchronizer. A run that
ends or is stopped in mid-segment leaves the window selector holding a beat.
The next START discards beats up to the next ``in_first``, so the two sides
realign without a further signal.

Output protocol
---------------

A group of four points is transferred on each rising ``clk_ras`` edge where
``out_valid`` and ``out_ready`` are both high. ``out_valid`` does not depend
on ``out_ready``, and once high it stays high with the same ``out_data``,
``out_mark`` and ``out_tag`` until the group is taken, unless ``rst_ras_n``
or ``rst_core_n`` intervenes. ``out_valid`` is low in the cycle in which
``rst_ras_n`` is asserted and while it is held. Under ``rst_core_n`` it
changes only on rising ``clk_ras`` edges: a group can still be taken on the
first two rising ``clk_ras`` edges after ``rst_core_n`` is asserted, and
``out_valid`` is low after the second, because the core reset clears
``out_valid``'s flop on a rising ``clk_ras`` edge, and the first edge can
come too soon after the assertion.

Groups leave in order of their positions. Point i of group g is point
m = 4g + i of the run. The rasterizer may hold ``out_ready`` low for any
time. The core then stops issuing once the core-side stage and the clock
crossing FIFO are full, and ``in_ready`` falls once every bank is full.
Nothing is lost. With no bank to wait for, the first group reaches
``out_valid`` within 46 ``clk_core`` cycles of the START write.

Register protocol
-----------------

An access starts on each rising ``clk_cfg`` edge where ``reg_req`` is high
and ``reg_ack`` is low. ``reg_write``, ``reg_addr`` and ``reg_wdata`` are
sampled on that edge. ``reg_ack`` is high for exactly the next cycle, and a
read returns its data on ``reg_rdata`` in that cycle. ``reg_rdata`` is zero
in every other cycle. The host lowers ``reg_req`` on the edge where it sees
``reg_ack``, or keeps it high to start the next access on the following
edge, so that one access takes two cycles.

While ``rst_cfg_n`` is asserted, and in the cycle in which it is asserted,
no access starts and ``reg_ack`` is low. An access presented on the first
rising edge after the reset synchronizer has released is taken normally.
The synchronizer releases on the second rising ``clk_cfg`` edge after
``rst_cfg_n`` rises.

Register map
------------

Addresses are byte addresses. Unused addresses read zero, and writes to
them are acknowledged and have no effect. Unused bits read zero. A
configuration register reads back what was written to its fields, even a
value that a START would refuse. The kernel SRAMs keep their contents
through every reset.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ID
     - RO
     - 0x4B53_01xx
     - [7:0] TAPS, [15:8] revision 1, [31:16] 0x4B53
   * - 0x004
     - CTRL
     - RW
     - 0
     - [0] RATE (0 band-interleaved on clk_bi, 1 single-band on clk_sb),
       [1] KSET
   * - 0x008
     - COMMAND
     - WO
     - 0
     - [0] START, [1] STOP, [2] SWITCH, [3] CLEAR; bits 31:4 are ignored;
       reads zero
   * - 0x00C
     - STATUS
     - RO, W1C
     - see below
     - [0] RUNNING, [1] DONE, [2] CLOCK, [3] SILENT, [4] BUSY,
       [5] ERR_ACCESS (W1C), [6] ERR_REJECTED, [7] ERR_FRAMING,
       [15:8] bank states, two bits per bank with bank 0 lowest
       (0 free, 1 filling, 2 full)
   * - 0x010
     - FACTOR
     - RW
     - 2
     - [5:0] interpolation factor L, 2 to 32
   * - 0x014
     - START
     - RW
     - 0
     - [19:0] integer sample index, [28:24] numerator r0, 0 to L-1
   * - 0x018
     - SEGMENTS
     - RW
     - 1
     - [7:0] segments in the record, 1 to 255
   * - 0x01C
     - POINTS
     - RW
     - 1
     - [23:0] groups of four points in the run, at least 1
   * - 0x020
     - TRIG
     - RW
     - 0
     - [19:0] trigger sample index, [31] ENABLE
   * - 0x024
     - DROPPED
     - RO
     - 0
     - [15:0] points lost in the output FIFO by ``rst_ras_n``, saturating;
       cleared by ``rst_core_n``, kept through ``rst_cfg_n``
   * - 0x030 to 0x03C
     - KERNEL_DATA0 to 3
     - RW
     - 0
     - bits 32j+31 to 32j of the 128-bit kernel word, j = 0 to 3
   * - 0x040
     - KERNEL_WRITE
     - WO
     - 0
     - [7:0] kernel address {set[1:0], phase[5:0]}, [11:8] lane mask;
       writing it writes the kernel word; reads zero

STATUS.CLOCK is 1 while ``clk_core`` runs from ``clk_sb``. STATUS.SILENT is
high while the clock switch holds one source's gate shut because that source
was found stopped (no edge for 16 cycles of the other source) when the other
side asked for the clock. It falls when the running source's gate shuts at the
next switch, or at ``rst_core_n``. ERR_REJECTED and ERR_FRAMING are cleared
only by CLEAR, DONE by CLEAR and START. STATUS.BUSY is set from a COMMAND or
KERNEL_WRITE write until the core has taken the command or a core reset has
dropped it. STATUS shows a change in the core within 12 ``clk_cfg`` cycles.
The reset value of STATUS follows from the core's state; with the core stopped
after reset on ``clk_bi`` it is 0. STATUS is valid in the first access after
any reset ends. The status fields that come from the core read as their reset
values in every access that starts after ``rst_core_n`` is asserted, until the
core reset is released in ``clk_cfg``.

Commands
--------

A write to COMMAND with exactly one of bits 3:0 set (bits 31:4 are ignored),
or a write to KERNEL_WRITE, issues a command to the core. The command crosses
to ``clk_core`` as a toggle event and STATUS.BUSY stays set until the core has
taken it and STATUS shows the result, or until a core reset drops it. The
register block refuses, with reg_ack given, the register unchanged and
ERR_ACCESS set:

- a write to CTRL, COMMAND, FACTOR, START, SEGMENTS, POINTS, TRIG or any
  KERNEL register while BUSY is set, so that the data a command carries is
  held until the core has taken it;
- a write to COMMAND with none or several of bits 3:0 set;
- START with FACTOR outside 2 to 32, START.r0 not below FACTOR, SEGMENTS of
  0 or POINTS of 0.

The core takes each command in one ``clk_core`` cycle:

.. list-table::
   :header-rows: 1

   * - Command
     - Core stopped
     - Core running
   * - START
     - Loads FACTOR, START, SEGMENTS, POINTS, TRIG, KSET and the active
       rate, frees every bank, clears DONE and starts the run
     - Refused, ERR_REJECTED
   * - STOP
     - No effect
     - Issue stops, groups in flight are delivered, the writer stops, and
       the run ends with DONE low
   * - SWITCH
     - Takes CTRL.RATE as the new ``clk_core`` source
     - Refused, ERR_REJECTED
   * - CLEAR
     - Clears DONE, ERR_REJECTED and ERR_FRAMING
     - Same
   * - KERNEL_WRITE
     - Writes KERNEL_DATA to each lane in the mask at the address
     - Refused, ERR_REJECTED

Configuration registers can be written while the core is running. The core
reads them only when it takes a START, so the change applies to the next
run. The core takes SWITCH only while stopped, and then the writer holds
``in_ready`` low and the pipeline is empty. Software polls STATUS.CLOCK
until it equals the rate asked for.

Resets
------

Each reset is asserted asynchronously and released through a two-stage
synchronizer in its own domain. A reset acts at any width. At power-up all
three resets are asserted together. A reset of one domain alone is defined
once the other domains have left reset, and does this:

.. list-table::
   :header-rows: 1

   * - Reset
     - Effect
   * - ``rst_core_n``
     - Both gates of the clock switch close, each at its source's next falling
       edge, or by the hold for a source that has stopped. On release the
       switch opens the source that CTRL.RATE names, so a source that has
       stopped can be left by writing CTRL.RATE and pulsing ``rst_core_n``.
       The writer, banks, positions, pipeline and core-side stage go idle,
       ``in_ready`` is low, and the output FIFO is emptied at both ends. The
       FIFO's read side is held in reset until the core side has left reset.
       The core stays stopped until a START. Pending commands are dropped, and
       BUSY is 0 in every access that starts on the second rising ``clk_cfg``
       edge after ``rst_core_n`` is asserted or later. The core leaves reset
       two ``clk_core`` edges after ``clk_core`` runs again, and a command
       written before the fifth rising ``clk_cfg`` edge after that is dropped
       without ERR_ACCESS, with BUSY 0. With ``clk_bi`` running and CTRL.RATE
       at 0, commands are taken from the eighth rising ``clk_cfg`` edge after
       ``rst_core_n`` rises.
   * - ``rst_ras_n``
     - The FIFO's read side stops, ``out_valid`` is low, and the read side
       asks the write side for a flush.
       The write side stops, adds the points that the FIFO held to DROPPED
       and empties the FIFO on its own ``clk_core`` edges, and the read side
       leaves reset only after that, so a flush waits for a stopped
       ``clk_core``. The core-side stage keeps its groups and passes them on
       once the FIFO's write side has left reset, so a run in progress
       continues after one gap of at most 16 groups.
   * - ``rst_cfg_n``
     - The configuration registers return to their reset values, and
       ``reg_ack`` stays low. The STATUS fields from the core and DROPPED are
       kept.
       The core keeps running with its rate and kernel set, and takes no
       command from the reset: it ignores the command toggles while the
       register reset is seen in ``clk_core`` and reloads its copies before
       it looks for commands again.

DROPPED is counted on the FIFO's write side, after it has stopped and the
read pointer of the last group taken has crossed, as the difference of the
two pointers. The read pointer counts groups taken by the rasterizer, so
the group waiting at the output is counted as lost, and with G groups
missing from the output DROPPED grows by exactly 4G.

To start in single-band mode at power-up, software releases ``rst_cfg_n``,
writes CTRL.RATE = 1 and then releases ``rst_core_n``.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Bank written and read in one cycle
     - Cannot happen. The writer writes only a free or filling bank, and the
       window reads only a full one.
   * - Kernel write while running
     - Refused with ERR_REJECTED. The kernel SRAMs are not written.
   * - Register access during a reset or in its first cycle
     - No access starts while ``rst_cfg_n`` is held. The first edge after
       release takes an access normally. ``rst_core_n`` and ``rst_ras_n``
       do not affect the register port, but a command issued in a core
       reset or just after it is dropped, as the ``rst_core_n`` row says.
   * - Core-side stage or FIFO full
     - Issue waits, so no group is dropped.
   * - FIFO empty
     - ``out_valid`` is low.
   * - SWITCH while running
     - Refused with ERR_REJECTED. The clock does not change.
   * - Command while BUSY
     - Refused by the register block with ERR_ACCESS.
   * - Two of bits 3:0 set in one COMMAND write
     - Refused with ERR_ACCESS.
   * - Configuration write while running
     - Taken by the register; applies at the next START.
   * - ``in_first`` off its count
     - ERR_FRAMING, data written by the count.

Hand-off views
--------------

``make views`` writes the views that a chip team integrates (GDS, LEF,
netlists, SPEF, a timing model for each functional mode and corner, and the
SDC of each mode) into ``build/<folder>/views/`` from the final database
and checks them against each other with scripts/check_views.py. ``make
handoff`` gathers them with the routed database, the pin order and the
switch simulation. doc/integration.rst describes each file, what it
assumes and how it is built.
