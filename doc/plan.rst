karaka_sinc plan
================

``karaka_sinc`` is the sin(x)/x display reconstructor of one acquisition
channel. The window selector hands over the display window as a record of
4,096-sample segments, which the block stores in four record banks. Four
lanes interpolate the record by an integer factor L from 2 to 32 with a
64-phase kernel of TAPS taps, so that one group of four points leaves for
the waveform rasterizer in every core cycle. The block is one flat level in
ASAP7, clocked at 1.2 GHz in band-interleaved mode and 1.0 GHz in
single-band mode. Ports, registers and protocols are in doc/interface.rst.

Positions
---------

Point m of a run (m = 0, 1, 2, ...) lies at the position

    p(m) = START + (r0 + m) / L

where START is the integer sample index and r0 the numerator from the START
register. We write p(m) = n(m) + r(m)/L with the integer part n(m) and the
remainder r(m) = (r0 + m) mod L. Group g holds points 4g to 4g + 3, and
point i of a group is computed by lane i.

Positions are exact multiples of 1/L, so no error builds up over a run of
any length. The hardware holds each lane's position as

- the integer part n: segment (8 bits), word (8 bits) and sample in word
  (4 bits), 20 bits in all;
- a 16-bit fraction F = floor(2^16 r / L);
- a remainder e = 2^16 r mod L, so that 2^16 r = F L + e.

At the start, lane i is set to START + (r0 + i)/L. Each group adds 4/L to
every lane. With q = floor(2^18 / L) and s = 2^18 mod L the step is

    e' = (e + s) mod L
    F' = F + q + c,  c = 1 when e + s >= L
    n' = n + carry out of F'

The fraction then equals floor(2^16 r / L) exactly at every point. The carry
c depends only on e, which runs on its own, so it is computed a cycle
ahead. Each lane also keeps the next group's fraction one step ahead, as two
bytes with a pending carry between them, so the add in the issue loop is one
byte wide and the carry into the integer part is rebuilt from the upper
byte's carry out. The start values are computed by sequential dividers while
the run starts: two cycles reduce r0 + i below L (each reduction adds one to
the lane's integer part), then 16 quotient bits give each lane's fraction
alongside the 18 bits of q and s.

The kernel phase is the top six bits of the fraction,
phase = F[15:10] = floor(64 r / L).

Interpolation
-------------

Lane i computes point m from the samples x(j) of the record:

    acc = sum over k = 0 .. TAPS-1 of h[set][phase][k] * x(n - floor(TAPS/2) + 1 + k)
    y   = saturate12(floor((acc + 128) / 256))

Samples are signed 8-bit and coefficients signed 12-bit (Q1.11), so y is
the sample scale times 8, rounded half up at bit 7 and saturated to
-2048 to 2047. A sample index j outside 0 to 4096 SEGMENTS - 1 reads as
zero. The record is the SEGMENTS segments written after the START. A
position at or past 2^20 samples lies past every record, so its taps read
zero, its tag is 0 and it is never marked. The integer part does not wrap.

The kernel set is set = {rate, KSET}, where rate is 1 when ``clk_core``
runs from ``clk_sb``. Sets 0 and 1 hold phase-corrected kernels for
band-interleaved mode and sets 2 and 3 plain kernels for single-band mode.
Coefficient k of a kernel word lies in bits 12k+11 to 12k. The kernel
address is {set, phase}.

Markers and tags
----------------

With TRIG.ENABLE set, out_mark bit i is set for the point whose position
equals the sample TRIG exactly, that is n = TRIG and r = 0. Every integer
sample at or after p(0) is hit by exactly one point, so a run marks at most
one point, and none when TRIG lies before p(0) or past the last point.

out_tag is the tag of the segment that holds sample n of the group's
point 0. A group that straddles a seam carries the earlier tag, and the
next group carries the new one. When that sample lies past the record the
tag is 0.

A run ends when POINTS groups have entered the core-side stage and the
pipeline is empty. DONE is then set. A STOP ends the run early with DONE
low.

Record banks
------------

Segment s of the record is written to bank s mod 4. A bank is free,
filling or full, and holds the number of its segment and its tag:

- free to filling when the writer takes beat 0 of a segment into it;
- filling to full when the writer takes beat 255;
- full to free when the lowest tap of the next group to issue,
  n0 - TAPS/2 + 1 with n0 the integer part of lane 0, lies past the bank's
  last sample. Every bank is also freed when a run starts and when it ends.

The writer only writes a free or filling bank, and the window only reads a
full one, so the single port of a bank never sees a read and a write in one
cycle.

Reads and seams
---------------

A group spans at most 1.5 samples of positions plus TAPS taps, which is 12
samples at TAPS = 10, so its taps lie in at most two consecutive 16-sample
words w and w + 1. In every issue cycle the position add for the group
gives its lowest and highest tap and their words, and through the carry out
of the word field the bank select:

- both words in one bank: the word that was read less recently is read,
  and the other is at most two cycles old in the window buffer;
- words in banks k and k + 1 (a seam): both banks are read in the same
  cycle;
- a word outside the record is not read, and its taps are zero.

The window buffer keeps the latest read of each word in use, and the seam
state (window, fraction, tag, marker) carries across with the positions.

Issue and credit
----------------

A group issues when all of these hold:

- the run is active and fewer than POINTS groups have issued;
- every bank that holds a tap of the group is full and holds the right
  segment (a tap outside the record needs no bank);
- the core-side stage has a free entry for this group and every group in
  flight: entries used plus groups in flight is below 16.

Nothing stalls inside the pipeline once a group has issued, so the trigger
marker and the tag travel beside their points on a fixed delay.

The words of the waiting group are read in every cycle, even while it waits
for a credit, alternating the one read less recently, and the group issues
only when the word not read in that cycle was read at most two cycles
before. At the start of a run and after a wait for a bank both words must be
read, which costs one cycle. The first group can issue 22 cycles after the
START is taken, once the start positions and the step have been divided
out. A STOP after the last group has issued still ends the run with DONE.

Pipeline
--------

Cycles are counted in ``clk_core`` from the issue of a group (cycle 0).

.. list-table::
   :header-rows: 1

   * - Cycle
     - Stage
   * - 0
     - Position add for the next group, tap span, carry into the bank
       select, bank and kernel read addresses registered, trigger compare,
       issue decision
   * - 1
     - Bank SRAM reads
   * - 2
     - Bank outputs registered next to each macro
   * - 3
     - Bank select into the window buffer; kernel SRAM reads
   * - 4
     - Tap extraction; taps registered at each lane, kernel outputs
       registered as the coefficient register
   * - 5, 6
     - Partial products and carry-save reduction of all TAPS products with
       the rounding constant
   * - 7
     - Carry-propagate add and saturation
   * - 8
     - Lane output register, written into the core-side stage at the end of
       the cycle

A point enters the core-side stage eight cycles after its newest read and
at most ten after its oldest, inside the limit of twelve. An assertion in
``sinc_window`` checks the age of every tap word against that limit.

Output buffer
-------------

The output uses two levels of buffering, as the display controller of
*LCD Controller IP Design Research* (Zhejiang University master's thesis,
chapter 3, the output buffer and its synchronizers) does to keep the output
stream steady across the clock boundary. The core-side stage is a 16-entry
flop FIFO in ``clk_core``. Each entry is
one group: four points, four marker bits and the tag (60 bits). It drains
into a 16-entry flop FIFO whose write side is on ``clk_core`` and read side
on ``clk_ras``, with Gray-coded pointers synchronized both ways. Both sides
of that FIFO are held in reset while ``rst_core_n`` is seen in their domain.
The read side takes the core reset from the output of the core reset
synchronizer, synchronized into ``clk_ras``, so that it leaves reset only
after ``clk_core`` edges have cleared the write pointer.

A rasterizer reset reaches the write side as a flush request, so that every
``clk_core`` register sees it on its own edges and the core-side stage, the
write pointer, the credits and DROPPED stay in step. The read side stops,
with ``out_valid`` masked at once by the reset synchronizer's output so
that no group passes on the edge where the reset takes hold, clears its
output flag and read pointer and raises the request, which a ``sinc_sync``
carries into ``clk_core``. The write side stops pushing when it sees the
request. Two cycles later, once the pointer of groups taken has crossed,
it takes the difference of the two pointers as the groups lost, and in the
next cycle it clears its write pointer and raises an acknowledge. The read
side then clears its taken pointer and drops the request, and it leaves
reset once the acknowledge has fallen, which the write side lowers when it
leaves its own reset. A rasterizer reset during a flush is served by
another flush after it, and a core reset ends a flush, since it clears both
sides. The flush waits while ``clk_core`` is stopped, and the read side
stays in reset until then.

Clock switch
------------

``sinc_clock_switch`` makes ``clk_core`` from ``clk_bi`` and ``clk_sb``. Each
source has a gate built from cells, a NAND2 and an inverter, so that every
clock edge passes one rising and one falling stage. The gate's enable is a
flop on the source's falling edge, so it changes only while the source is
low. The two gated clocks are merged by an OR, built as a NOR2 and an
inverter (``u_merge``, whose output is ``clk_core``).

Each side wants its source when the select says so. The select is taken
from two places, each synchronized into both source clocks:

- while the side sees the core in reset, CTRL.RATE from ``clk_cfg``;
- once it sees the core ready, the value of CTRL.RATE that it saw last, for
  seven of its own cycles, and then the core's select register.

The core's select register loads CTRL.RATE, through a synchronizer into
``clk_core``, while the core reset synchronizer's output is asserted and
for three cycles after its release, and after that it loads CTRL.RATE
only when the core takes a SWITCH. The three cycles flush whatever the
synchronizer held while ``clk_core`` was stopped. ``core_ready`` rises on
the edge of the last of these loads and falls with the core reset, and it
is what the two sides see as the core leaving reset. The select register
therefore holds the rate that both sides followed before they hand over to
it. A source can also stop during the three cycles, with its gate open,
and CTRL.RATE can then be written while ``clk_core`` is stopped. A side
that suspects the other source of a stop (see below) before ``core_ready``
rises therefore restarts the three cycles, through a reset synchronizer in
``clk_core`` that asserts with the clock stopped, so that the select
register loads the new rate once ``clk_core`` runs again. Commands are held
off for the same three cycles.

Token
~~~~~

One token decides which side may open its gate. Each side keeps a toggle
(``tok_bi``, ``tok_sb``), and each sees the other's toggle through a
synchronizer. The ``clk_bi`` side owns the token while the two toggles are
equal, as after a core reset, and the ``clk_sb`` side while they differ. A
side passes the token by inverting its own toggle, only while its gate and
the flop ahead of it are shut and it does not want its source, and the
other side takes it once it sees the toggle change. Each toggle changes
only while its side owns the token, so a synchronizer that is late, or
that held a value across a stop of its own source, can only delay the
transfer. The two sides therefore never own the token together.

A side opens its gate when it wants its source, owns the token and sees
the other gate shut through a synchronizer. The last condition covers a
core reset, which gives the token to the ``clk_bi`` side while the
``clk_sb`` gate may still be open, since a core reset leaves a gate to shut
at its source's next falling edge. After a reset of its own, or of the
other side by a hold, a side owns nothing for three of its cycles, until
its synchronizers hold values sampled after the reset.

A switch with both sources running and no hold raised (STATUS.SILENT 0)
leaves ``clk_core`` without a rising edge for at most eight cycles of the
slower source: the old gate shuts at its source's next falling edge, the
old side passes the token one cycle later, and the new gate opens after
the token and the shut gate have crossed. A switch made while a hold is
raised (see Stopped sources) first waits for the held side to leave its
reset, and leaves ``clk_core`` without a rising edge for at most 22 cycles
of the slower source: one for the holding side to drop the hold, up to
three for the held side's reset synchronizer, nine for its synchronizers
and its seven handover cycles, seven for the token to cross back and forth
once more, and two to open the gate. The token crossing counts because the
held side's CTRL.RATE synchronizer, cleared with the side, is still empty
when the side sees the core ready, so a held ``clk_sb`` side does not want
its source during its handover and can pass the token on. This is within
the 64 cycles of P5.

Stopped sources
~~~~~~~~~~~~~~~

A source can stop high or low at any time, including with its gate open.
Each side watches the other source with ``sinc_edge_watch``. Four slot
flops on the watched source's clock take turns: a slot records every
rising edge of the watched source during one cycle of the watching side,
is sampled through a synchronizer for two more cycles, and is cleared from
a one-hot ring of the watching side in the fourth. A rising edge therefore
always falls in a slot that is not being cleared, and the watching side
learns of it three or four of its own cycles later. An edge toggle, as
before, loses two edges that fall between the same two samples, which a
faster or stopping source can give.

A side counts its own cycles in which the watch shows no edge, from 0
after every edge seen and after its reset. It raises a hold on the other
side when it has wanted its source for 18 of its cycles, has not opened
its gate, and has counted 15 quiet cycles. With the watch's latency the
hold comes 19 or 20 cycles of the watching source after the latest of
three points: the stopped source's last rising edge, the watching side's
reset release, and the start of its want. Release 1.1 asked for only four
cycles of want, which let a CTRL.RATE write made while ``clk_core`` was
stopped bring the hold five cycles after the want.

The hold clears the held side's gate flop directly and every other flop
of that side through the side's reset synchronizer. In the same cycle the
holding side sets its toggle so that it owns the token against the
cleared one, and it clears its synchronizer of the held toggle, which may
still carry a value from before the clear. It opens its gate at its next
cycle without waiting for the shut gate to cross, since the hold keeps the
other gate shut. The hold stays raised while the holding side wants its
source or its gate is open, and it is released through the held side's
reset synchronizer.

From 10 quiet cycles and 12 cycles of want, the watching side also raises
a suspect on the other side. The suspect presets that side's two-flop
synchronizer of it asynchronously, so it takes effect with the suspected
source stopped, and the suspected side's gate flop then takes 0 at its
next falling edge, and its open flop does not set. A source that starts
again before the hold is raised is seen and treated as running, and the
suspect falls. If its gate was open when it stopped and it starts again
with a falling edge, the gate shuts cleanly on that edge. A source whose
gate was shut cannot open it in the last cycles before the hold, when its
restart can no longer be seen in time.

This gives the following, for a source that stops while its gate is open:

- A SWITCH or a core reset that selects the other source completes. The
  hold is raised on the 19th or 20th rising edge of the new source after
  the latest of the three points, and the new gate opens two of its cycles
  later. A source stopped high holds ``clk_core`` high until the hold, so
  that ``clk_core`` then falls, and it rises again with the new source one
  to two of the new source's cycles later. After a core reset that leaves
  a stopped source, ``clk_core``'s first edge comes 21 to 26 cycles of the
  new source after ``rst_core_n`` rises.
- A switch to a source that is stopped leaves ``clk_core`` stopped until
  that source runs again. It can be left by writing CTRL.RATE with the
  other rate and pulsing ``rst_core_n`` (the integration notes, Switching
  the core clock, give the order). Leaving a stopped ``clk_bi`` this way
  raises a hold (STATUS.SILENT 1), because a core reset gives the token to
  the ``clk_bi`` side, and ``clk_core``'s first edge then comes 21 to 26
  cycles of ``clk_sb`` after the release. Leaving a stopped ``clk_sb`` does
  not, and the first edge comes within ten cycles of ``clk_bi`` after the
  release: two or three for the side's reset synchronizer, three while its
  other synchronizers refill, and one to open the gate, whose first rising
  edge follows. The exception is a CTRL.RATE written after the release:
  the ``clk_bi`` side has then passed the token on, and a hold is raised.
- A core reset never cuts a running source's high phase. The reset clears
  the flop ahead of the gate, and the gate flop follows at the next falling
  edge.
- STATUS.SILENT is high while either side holds the other, that is, while
  ``clk_core`` runs from one source after the other was found stopped. It
  falls when the holding side's gate shuts, at the next switch, or at
  ``rst_core_n``. A suspect alone does not set it. STATUS.CLOCK follows the
  ``clk_sb`` gate flop.

A restart in the last cycles before the hold cannot be seen in time, since
the watch needs three or four of the watching side's cycles. If a source
that stopped low with its gate open gives its first new rising edge between
14 and 21 cycles of the watching source after the latest of the three
points, the hold can cut that high phase and give one short pulse on
``clk_core``. That is 11.7 to 17.5 ns for a stopped ``clk_sb`` and 14 to
21 ns for a stopped ``clk_bi`` at release 1.1's clocks. No design can close
this window, since no side can tell in time whether a source that has been
silent is about to start again. It applies only to a source that stops
while its gate is open and the other side asks for the clock.

Such a short pulse reaches some ``clk_core`` registers and not others. The
two sides keep their properties through it, because their flops are
clocked by the sources, but the core's registers, among them the select
register and its settle count, can hold any value after it. The
integration notes therefore ask for a core reset after a restart in the
window, and the select properties below hold again from that reset.

A CTRL.RATE write made while ``clk_core`` is stopped starts the watching
side's want about two of its cycles after the write, and the hold then
comes 19 cycles after that. The restart window then counts from the start
of the want, which the integration notes turn into a restart limit after
such a write.

Properties
~~~~~~~~~~

The switch, the select register with its settle count and synchronizer, the
core reset synchronizer and the STATUS synchronizer into ``clk_cfg`` keep
the following for any sequence of source stops (high or low, at any phase,
with either gate open or shut), restarts, CTRL.RATE writes, SWITCH
commands, core resets and scan entry and exit:

- P1. The two gate flops are never high together outside test mode.
- P2. A gate flop changes only on its source's falling edge, except when a
  hold clears it. No ``clk_core`` pulse is shorter than the pulse figure
  (400 ps, 360 ps on the grade), except one short pulse per restart, which
  may be the restart's first pulse, when a source that stopped with its
  gate open starts again in the restart window above.
- P3. A hold is raised only on a source that has had no rising edge for 16
  cycles of the watching source, counted from the same three points.
  STATUS.SILENT follows the hold within three ``clk_cfg`` cycles each way.
- P4. After the core leaves reset, ``clk_core`` runs from the source that
  CTRL.RATE named when both sides last saw the core in reset, and stays on
  it until a SWITCH. A SWITCH ends on the source that CTRL.RATE names when
  the core takes it.
- P5. With both sources running and no further write, any sequence reaches
  the selected source within 64 cycles of the slower source, and
  STATUS.CLOCK then names it. No sequence leaves both gates shut while the
  selected source runs.
- P6. Ports, registers and their fields, the core's command timing and scan
  are unchanged. The switch's flops stay off the chains, the select
  register stays a scan flop in its chain position, and the gate and merge
  cells keep their sizes and instance names. A switch with both sources
  running and no hold raised (STATUS.SILENT 0) leaves ``clk_core`` without
  a rising edge for at most eight cycles of the slower source, and one made
  while a hold is raised for at most 22 (see Token). A stop is found, as
  before, within 19 to 21 cycles of the stopped source's last edge.

In P4, "when both sides last saw the core in reset" is the interval from
the select register's last load before ``core_ready`` rises to the later of
the two sides' last samples of ``core_ready`` low. The synchronizers take
up to three cycles of their clock to pass a write. If CTRL.RATE is written
within that interval, or within three cycles before it, the two sides and
the select register can take different values, and ``clk_core`` then
settles on the select register's value within the bound of P5.

Each functional clock input passes a ``sinc_clock_mux`` that selects
``scan_clk`` when ``test_mode`` is high. In test mode the ``clk_bi`` gate is
forced open and the ``clk_sb`` gate shut. The switch's flops are not
scanned, and shifting leaves its gate flops at random values, so both could
be open when ``test_mode`` falls. ``rst_core_n`` must therefore be asserted
for at least two ``scan_clk`` cycles before ``test_mode`` falls: the flops
ahead of the gates clear, and each gate flop shuts at its next falling edge
of ``scan_clk``. The gate flops are cleared only by a hold, so after power-up
with a source held still they are unknown until that source's first edges
or the hold.

Commands and status
-------------------

Each command (START, STOP, SWITCH, CLEAR, KERNEL_WRITE) is a toggle in
``clk_cfg`` with its data held in the registers. The core keeps a copy of
each toggle and takes a command when the synchronized toggle differs from
its copy. The copy follows the synchronized toggle in every cycle, and a
difference counts only after the core reset's settle cycles and while the
register reset is not seen in ``clk_core``, so a reset of either side never
makes a command. The register reset reaches the command receivers and the
snapshot sender through its reset synchronizer and one more synchronizer,
so that they see it asserted and released on ``clk_core`` edges. The
toggles take a third synchronizer stage, so that this hold leads the
toggles that the register reset clears.

Status returns as a snapshot. The core loads a snapshot register (running,
done, bank states, errors, DROPPED and its toggle copies) and toggles a
request; ``clk_cfg`` takes the snapshot on the synchronized request and
toggles an acknowledge, after which the core loads the next snapshot. The
snapshot is held while it crosses. STATUS.BUSY is set while a command toggle
differs from the copy in the last snapshot, so, outside a core reset, BUSY
clears only once STATUS shows the command's result. CLOCK and SILENT are
single bits synchronized from the switch.

``clk_core`` is stopped while the core is in reset, so the core's snapshot
is not reset then. The core reset therefore reaches ``clk_cfg`` through a
synchronizer of its own, whose output clears the status fields and the
acknowledge on ``clk_cfg`` edges. An access that starts while that output
is low sets one flop for STATUS or for DROPPED, which masks the fields from
the core in its read data, so that an access that starts on the first
``clk_cfg`` edge after a short core reset reads them reset. While the core
reset is seen there, the toggle copies that BUSY compares are loaded from
the toggles, so pending commands are dropped and BUSY clears. A command
written while that output is low, or on the two ``clk_cfg`` edges after its
release, does not toggle, because the core can leave reset before the
release reaches ``clk_cfg`` and would take a command that BUSY no longer
shows. In a register reset alone the core keeps running and holds its
snapshot, which is copied straight across, so STATUS is valid in the first
access after either reset.

Scan
----

Every functional flop has a synchronous reset and takes the SDFH scan flop,
because no ASAP7 scan flop has an asynchronous clear. Where a reset must act
before the next edge, its synchronizer's output masks the flop's output
instead (``out_valid``, and the read data of STATUS and DROPPED through one
flop each). The 16 chains are stitched by location, each within one
clock domain, and leave out the clock switch, the flops that need an
asynchronous clear (the reset synchronizers and ``core_ready``) and the
first stage of every other synchronizer. Clock gates are ICGs whose test
enable is ``scan_en``. The scan ports are declared in the RTL with
``scan_out`` tied low until stitching. The floorplan check fails on any
other plain flop in the placed design.

In scan_shift the three domains share ``scan_clk``, but their trees end up
to 330 ps apart at FF. Paths between them carry hold misses that shifting
never sees, so hold is cut on three groups: into synchronizer first stages
and reset synchronizers (off the chains, read by nothing that shifting
uses), on the configuration copies from ``clk_cfg`` into ``clk_core`` (D
pins, which SE holds on SI) and from the reset pins to registers (held high
by the tester). The ingest inputs reach only D pins and are bounded like
asynchronous inputs in shift. scripts/check_shift_exceptions.tcl proves each
group against the chain list on every stitched database.

Floorplan and clocking
----------------------

Synthesis is flat, at SS, with the LVT and RVT cells and a target of
833 ps for ABC. Every register of the RTL is kept (a keep attribute on each
flip-flop after the processes are elaborated). Without it Yosys merged the
equal bits of the position and output pipelines and simplified the lanes'
top carry-save bits across the merged copies, and the final netlist could
not be compared with the RTL register by register. Keeping them costs about
150 flip-flops.

The layout is one flat level. Its outline was derived from the synthesized
area at RTL freeze and is now fixed: the standard-cell area of the netlist
and the area that the SDFH swap will bring, with 15% of that reserved for
the clock tree and repair, plus the eight SRAMs, divided by the starting
utilization of 53%. The core is 1.6 times as wide as it is high, with the
long side south. Its height is a multiple of 2.16 um (eight rows), which is
also a multiple of the M4 pitch, so that the SRAM pins fall on M4 tracks
when the macro row touches the north edge. The die adds 2.16 um on every
side. The frozen netlist gave:

.. list-table::
   :header-rows: 1

   * - Item
     - Area or size
   * - Standard cells (LEF area)
     - 5,543 um2
   * - Scan swap of DFFHQN to SDFH
     - 478 um2
   * - Tree and repair reserve (15%)
     - 903 um2
   * - Eight fakeram_256x128
     - 11,236 um2
   * - Core at 53%
     - 34,263 um2
   * - Core outline
     - 235.008 um by 146.880 um
   * - Die outline
     - 239.328 um by 151.200 um (36,187 um2)

The floorplan stage sets this outline as given (core_size in
flow/settings.tcl) and still derives the figures above on every run into
its report. It stops when the netlist at 53% needs more core area or
height than the outline has, or when the SRAM row does not fit, rather
than deriving a new outline. The die area is a goal of the specification's
limits (at most 36,187 um2).

SRAM row
~~~~~~~~

The eight SRAMs stand upright (R0) in one row whose top edge is the north
core edge, so no short rows lie above them. Their pins are on the left edge
on M4, and each SRAM has a pin channel of 8.1 um (150 sites) on its west
side for its input and output registers. The kernel SRAMs are placed from
the west edge eastwards and the record banks from the east edge westwards,
so the spare width becomes a gap of about 36 um between K3 and the channel
of B0. Position control and the window buffer use that gap and the band
below it. Data flows from the banks in the east to the lanes and the
output buffer in the west.

.. list-table::
   :header-rows: 1

   * - SRAM
     - Instance
     - West edge (um)
   * - K0
     - u_lane0.u_kernel.u_ram
     - 10.260
   * - K1
     - u_lane1.u_kernel.u_ram
     - 35.100
   * - K2
     - u_lane2.u_kernel.u_ram
     - 59.940
   * - K3
     - u_lane3.u_kernel.u_ram
     - 84.780
   * - B0
     - u_bank0.u_ram
     - 145.908
   * - B1
     - u_bank1.u_ram
     - 170.748
   * - B2
     - u_bank2.u_ram
     - 195.588
   * - B3
     - u_bank3.u_ram
     - 220.428

Rows are cut 0.54 um beside and 1.08 um below each SRAM, which is the
keep-out that the placer sees. A partial placement blockage over each
channel was tried, but the detailed placer treats any placement blockage as
hard and could not legalize the 2,200 registers that global placement had
put there. The channels are therefore left open, and the floorplan check
holds each one to at most 70% of its row area. The macros are found by
their master and named by role from the instance path, so a renamed
instance stops the flow.

Pins
~~~~

The south pins sit on M5 and the west pins on M4, each spread evenly over
its span and snapped to a track.

.. list-table::
   :header-rows: 1

   * - Edge
     - Span
     - Pins in order
   * - South
     - Core edge to a third of the die width
     - out_valid, out_ready, out_tag[0:7], out_mark[0:3], out_data[0:47]
   * - South
     - Half the die width to the east core edge
     - in_clk, in_valid, in_ready, in_first, in_tag[0:7], in_data[0:127]
   * - West, south to north
     - Core bottom to the SRAM row
     - clk_ras, rst_ras_n, clk_bi, clk_sb, scan_clk, rst_core_n, clk_cfg,
       rst_cfg_n, reg_req, reg_write, reg_addr[0:11], reg_wdata[0:31],
       reg_ack, reg_rdata[0:31]
   * - West, south to north
     - SRAM row bottom to the core top
     - test_mode, scan_en, scan_in[0:15], scan_out[0:15]

The ingest bus takes the eastern half, under the segment writer and the
banks, and the output bus the western third, under the output buffer.
clk_ras and rst_ras_n are the southernmost west pins, next to the output
buffer and its clock root.

Power grid
~~~~~~~~~~

Standard cells get M1 and M2 rails on every row. The rails rise through
single via stacks to M5 stripes (0.12 um, one of each net every 4.32 um),
those to M8 straps (0.544 um, one of each net every 10.8 um), and those to
the M9 straps that carry the block pins (1.0 um in VDD and VSS pairs every
5.4 um, so a strap of each net crosses every SRAM channel). Each SRAM has a
grid of its own: M5 straps (0.216 um every 4.32 um) cross its M4 supply
stripes and join M8 straps over the macro. The vias from M5 to M8 use a cut
pitch of 0.34 by 0.08 um and those between M8 and M9 0.114 um, and M8 and
M9 get resistances of 8.4e-3 and 8.9e-3 ohm so that the grid checks can
run. Signals are routed on M2 to M7 and the clock on M4 to M7.

A first grid stacked every rail straight to M9, and its 1 um stacks took a
third of M3, M5 and M7 under the straps, where detailed routing left most of
its shorts. With M8 straps every 21.6 um the drop below the SRAM row, where
the M5 stripes end, came to 3.0% at 0.2 input activity, so the M8 pitch was
halved (2.2%). The routed database had 0.8 um M8 straps, and the DRC deck
found the M6 pads of the M5 to M8 stacks, which take the strap's height,
over M6's largest width of 0.64 um, so the straps are now 0.544 um.

Every supply pin must be on VDD or VSS after each stage that adds cells,
and both nets must pass check_power_grid, or the flow stops.

Taps
~~~~

TAPCELL_ASAP7_75t_L is placed in a checkerboard every 25 um and as an
end cap on both ends of every row piece, so the short rows in the SRAM
channels carry their own taps.

Scan flops
~~~~~~~~~~

After the grid, every DFFHQN becomes the SDFH of its drive. Two groups stay
plain: the clock switch (u_switch) and the first stage of every
synchronizer (the register named stage in sinc_sync). The reset
synchronizers and ``core_ready`` use the asynchronous DFFASRHQN and have no
scan twin. Until
the chains are stitched, SE is on scan_en and each SI takes the flop's own
QN, so that no tie net spans the block. The inferred clock gates
(ICGx1_ASAP7_75t_L) have their SE pin on scan_en from synthesis on.

Clocking
~~~~~~~~

The clock switch sits at the west edge next to its pins, and clk_core leaves
it for a root near the middle of the band. Each source clock passes its
test clock mux (two levels of NAND2) and reaches only its own side of the
switch: its gate, and its flops behind a BUFx6f of their own, because
with the flops on its output the mux took 65 ps. The token switch has
about 50 flops a side, and on t24 one BUFx6f gave their clock pins 68.2 ps
of slew against 60 ps. A switch flop more than 12 um from that buffer now
moves to a second BUFx6f among its group, fed from the first
(flow/clock_leaves.tcl), which the ECO's patch does on release 1.1's
leaves too. On the grade's tree this took the estimated slew at TT from
60.1 ps to 34.9 ps before routing (run t25). The tree
builder then makes one tree for each of clk_core, clk_ras and clk_cfg in
LVT buffers (BUFx12 and BUFx16f), with clock wires estimated on M5
(set_wire_rc -clock -layer M5), because the kit's default of 51 ohm/um
overstates the tree's delay. Every buffer of the built trees, the
builder's delay buffers and the SRAMs' own buffers are then BUFx12f: at the
light loads of the tree a BUFx16f stage delays the falling edge about 3 ps
more than the rising one, and with BUFx12f the worst clk_core pin lost
10 ps of duty distortion and the latest arrival 13 ps on t12's tree
(runs/t12_duty_trials.rst). Before the tree is built:

- The switch, with the logic that only it uses (124 cells after TAPS = 10),
  is moved next to the clock muxes at stitching, and the muxes and the
  switch are then held in place. Left free, the tree builder moved the
  merge gate to the middle of the band and ran both gated clocks 100 um
  across the block to it.
- Every clock gate becomes an ICGx3. With the synthesized ICGx1 a clock gate
  took up to 78 ps to drive its subtree. Release 1.0 gave the switch's two
  gates ICGx4 cells. In release 1.1 they are NAND2x1p5 and INVx3 cells from
  the RTL, which the switch ECO puts on the ICGx4 sites. The merge's NOR2x2
  and INVx5 keep their RTL sizes, and the INVx5 drives the trunk (an OR2x2
  there took 90 ps). The NOR2 is moved beside the inverter, because the
  stitching grid can leave it a grid row away.
- The SRAM clock pins are disconnected, because the builder would give
  them a tree of their own. Each SRAM then gets a buffer in its pin
  channel beside the clock pin, driven from the net that drives the leaf
  buffer of the ungated register nearest the pin. The SRAM is so clocked
  at the registers' depth, and its 25 fF pin hangs on no long wire.
- in_clk is taken off the merge gate and driven after the tree by a
  buffer of its own beside its pin, the size of a leaf buffer and fed from
  the net above the leaf nearest the pin, so that the window selector
  receives the clock at the registers' depth and no register shares the
  port's net. Its generated clock is
  removed for the build, because two clocks on one net stop the tree
  builder (CTS-0114), and returns when the SDC is read again.

After the tree is built, the builder's delay buffers on clk_core are
removed one by one while that lowers the latest arrival and keeps the spread
at SS within 60 ps; the builder had put four in series ahead of the register
tree and three to five ahead of small gated branches, which then arrived
after the branches they were matched to. Each SRAM buffer then takes
whichever feed brings it nearest the mean register arrival: the net above
its register leaf, the ungated clock at the nearest clock gate, or that
clock through one BUFx12 placed halfway.

A register more than 40 um from its leaf buffer then gets a BUFx12f of its
own halfway along, fed from the leaf buffer's input net, so that it
replaces the leaf level for that register. The builder clusters a gate's
sinks by place, and a register placed far from the rest of its gate's
sinks joins a cluster of theirs: on the grade's run t19,
u_writer.ingest_first hung on a leaf buffer 102 um away beside the bank
write registers, and sign-off read 63.0 ps of clock slew at its pin at TT
against 60 ps. It is the only such register on that tree. Fed from the
leaf net itself, the new buffer made it the tree's latest sink at 468.7 ps
(estimated); from the level above, the latest sink stayed at 454.3 ps.
The rule gives each distant register a buffer of its own, so a gate whose
registers lie far from its leaf together loads one net with one buffer
input per register. On t27, 22 kernel word registers beside lane 0's kernel
SRAM did so, and the ECO stage regroups them (Routing).

A trunk of two buffers of the flow's own from the switch to the middle of the
band was tried, and the builder then balanced its clock gate branches with 77
delay buffers in place of 29, which added about 120 ps to every sink.

Budgets
~~~~~~~

The stage budget in func_bi at SS is derived from the 833 ps period:

.. list-table::
   :header-rows: 1

   * - Item
     - ps
   * - Period
     - 833
   * - Setup uncertainty
     - -25
   * - SDFH flop in LVT, clock to QN plus setup, with the 5% derate
     - about -108
   * - Skew allowance (the tree's target)
     - -80
   * - 5% OCV on about 290 ps of unshared tree, launch and capture
     - about -29
   * - Left for logic and wires
     - about 590

Logic is planned for about 530 ps of library delay a stage, and the rest is
kept for the wire delay that placement estimates understate. The SRAM read
path (218 ps clock to output, 240 ps with the 10% derate for a typical-only
view) ends at a register next to the macro, so it fits with room to spare.

The insertion delay of ``clk_core`` is 420 ps from either source pin. About
110 ps of it goes to the cells ahead of the tree (the test clock mux, the
switch's gate and the merge of the two gated clocks, with the wire from the
pin), and 290 ps to the trunk and the tree, which leaves 20 ps
of margin. ``clk_ras`` has 350 ps, through its test clock mux and a tree
rooted at the output buffer next to its pin. Every clock cell is LVT or
SLVT. ``clk_bi`` is high for 416 ps, so the switch and the tree may add no
more than 16 ps of duty-cycle distortion to keep every pulse above 400 ps.

At SS the output of an inverting ASAP7 stage rises more slowly than it falls,
so cells built of two such stages (AO22, OR2, lightly loaded buffers) delay
the falling clock edge. The test clock mux and the merge are therefore made of
NAND2 and NOR2 stages and an inverter, which pass each edge through one rising
and one falling output. The merge's inverter drives the trunk, and its slow
rising output then delays the rising edge a little more than the falling one.
On the clock tree database of t13 the falling edge at the merge output moved
from 12.4 ps late to 5.6 ps early in func_bi, and the switch simulation of
t13's routed database with these cells put in saw low pulses of 404 ps in
place of 388 ps at SS (runs/t14_duty_switch.rst). Run t15, routed with these
cells, gives 404 ps at SS and 411 ps at FF. The gates of release 1.1 follow
the same rule. Of the sizes tried with the edge trace on the patched database
(NAND2x1, x1p5 and x2 with INVx2 to INVx5, and the clock on either NAND2 pin),
the NAND2x1p5 and INVx3 with the clock on pin B gave the longest low pulse,
399.6 ps against 399.4 ps for release 1.0's ICGx4 in the same trace.

Each SRAM has 267 signal pins on M4 along its 84 um west edge (128 read
data, 128 write data, 8 address, clock, chip enable and write enable). M4
runs horizontally at a 48 nm pitch, so every pin escapes west into the
channel, where the 8.1 um width offers 168 vertical M5 tracks and 126 M7
tracks. The 128 output registers of a macro (SDFHx1, 0.36 um2 each) take
47 um2 of the channel's 680 um2, which leaves most of it for the wires.

Placement
~~~~~~~~~

Every port that switches first gets a BUFx2 of its own (buffer_ports), the
clock ports and ``in_clk`` aside. ``scan_clk``, which is no clock in func_bi,
gets a BUFx4f in LVT, and ``in_clk`` gets a clock buffer with the tree. The
scan ports get theirs at stitching. After global placement every tied pin gets
a tie cell of its own (repair_tie_fanout), because synthesis leaves one tie
cell of each kind and the tie-high net to the clock switch's set pins reached
0.78 ns of slew on the routed layout. Global placement is timing-driven and
routability-driven at a target density of 0.55, with the constraints of
func_bi, which has the shortest core period. repair_design then fixes slew,
capacitance and fanout. A second repair_design runs with ``scan_en`` and
``test_mode`` freed, because func_bi holds them at 0 and repair leaves a
constant net alone. It puts about 300 buffers on ``scan_en``. The detailed
placer then legalizes. Each OpenROAD stage runs on eight threads unless make
is given another THREADS, with setup judged on the SS Liberty and hold on the
FF Liberty. The flow stops on an unconstrained endpoint or any other
check_setup warning, on an SDC query that matches nothing, on an illegal
placement and on an open supply pin. The other two modes are timed on the
placed database in sessions of their own.

Two exceptions are made in the flow's own timing sessions, and neither
reaches the sign-off modes:

- An output port that carries a generated clock (``in_clk``) is listed by
  check_setup as an unconstrained endpoint. It is the forwarded clock
  itself, so the check accepts exactly those ports, found from the clocks'
  sources.
- In scan_shift the SDC holds ``scan_en`` and ``test_mode`` at 1. OpenSTA
  then passes no clock edge through an ICG whose test enable is held at 1,
  which leaves every gated register unclocked, and through the switch's bi
  gate all of ``clk_core``. The flow reads the SDC without those two case
  analyses and gives the two ports the scan ports' budget of 40% of
  ``scan_clk``, so that the enable net is timed and buffered. Reading the
  SDC with them held and removing them afterwards is not the same: the
  port budgets then counted from the mean over the ungated registers only,
  171 ps at SS against sign-off's 338 ps, and the flow missed an output
  hold miss of 84 ps on out_data in shift.

A build folder other than build/flow is given to make as BUILD, so that
runs at other values of TAPS can go side by side.

Scan chains
~~~~~~~~~~~

The chains are stitched by location after placement. The 16 chains are
shared out among the domains by flop count, by the largest remainder, with
at least one chain a domain. A domain's flops are cut into horizontal bands
of equal count, one a chain, and each chain runs east through the lower
half of its band and back west through the upper half, in columns 2 um
wide, so that both of its ends lie near the scan ports on the west edge.

.. list-table::
   :header-rows: 1

   * - Domain
     - Scan flops
     - Chains
     - Length
   * - clk_core
     - 6,018
     - 0 to 13
     - 429 or 430
   * - clk_cfg
     - 303
     - 14
     - 303
   * - clk_ras
     - 80
     - 15
     - 80

Each SDFH passes its QN to the next SI, so a chain inverts at every flop.
scan_in[i] reaches the first SI through a BUFx2 beside the port, and
scan_out[i] is the last QN through the BUFx2 that synthesis put between the
port and the tie cell. The 75 flops without a scan twin stay off the
chains: the clock switch (42, with its own reset synchronizers), the other
reset synchronizers (12) and the first stage of every other synchronizer
(21). build/flow/scan_chains.txt lists each chain (index, domain, length),
its flops from scan_in to scan_out one a line, and the flops left off. The
stitch ends with repair_design and detailed placement.

Timing repair
~~~~~~~~~~~~~

After the tree, the SDC is read again with ``clock_tree_built`` set, so
that port budgets count from the built tree. Setup is then repaired at SS
with a margin of 10 ps and hold at FF, first in func_bi with 5 ps, then in
func_sb and scan_shift with 8 ps (12 ps at the SRAM inputs), each in a
session of its own, and the detailed
placer legalizes after each. These sessions load both corners, which mixes
them in clk_core's source latency (the slow corner's early arrival at the
merge gate comes from the fast Liberty), but leaves paths between its own
registers right. Every figure below comes from report sessions that load
one corner.

The scan_shift session times hold only on the chains, the enables and the
ports. In shift the D pins and the asynchronous resets capture nothing, and
the three domains share scan_clk only in test, so their crossings carry the
difference of their trees (about 170 ps at FF). Repairing those paths put
4,288 hold buffers on functional paths and cost func_bi 96 ps of setup on
the reset tree. The functional report sessions time scan_in and scan_out
for setup with no outside delay against clk_core's mean arrival, because
the functional SDCs do not name them yet.

Routing
~~~~~~~

Signals are routed on M2 to M7 and the clock nets on M4 to M7, with the
kit's layer adjustment of a quarter. The global router reads the func_bi
constraints, because it finds the clock nets from them. Setup and hold are
then repaired once more in func_bi on the global routes, slew and
capacitance first, then setup with the same margin and hold, without
removing any buffer, and the global routes follow the cells that changed.
On the first routed database hold at FF came out 19 ps worse than on its
global routes and setup 18 ps better, which first set a hold margin of
15 ps here and 12 ps in the func_sb and scan_shift repairs. On t11b the
SRAM inputs kept 4 ps of hold at sign-off and register inputs 9 to 10 ps,
and about 6,700 hold buffers took the block over its utilization. From
t13 on, register inputs keep 10 ps here and 8 ps in the mode repairs, and
the SRAM inputs 15 ps and 12 ps, given as more hold uncertainty on the
SRAM clock pins for the repair alone (repair_hold in flow/open.tcl). That
took 4,568 hold buffers in place of 6,711.

Detailed routing starts only from a global route that leaves no overflow
and misses setup by at most 20 ps at SS in every mode (``make route-gate``,
scripts/route_gate.py). ASAP7's technology LEF has no antenna rules, so
check_antennas finds nothing after either route and no diode is inserted.
The ECO stage (flow/6_6_eco.tcl, ``make eco``) is the last stage on the
routed database, and the final stage reads its output. It repairs what the
routed wires left and routes the changes by the router's incremental path:

- The routed wires are extracted in a session of their own, because
  extraction rewrites them.
- If the latest clk_core register misses the 420 ps insertion limit at SS
  in func_bi on those wires, the registers later than 412 ps that sit
  behind a distant register's own buffer (Clocking) move to one new
  buffer per group, grouped by the net that fed their buffers and by
  place within 20 um, at the group's mean place and fed from that net,
  and their own buffers go (flow/6_6_clock.tcl). A tree within the limit
  passes unchanged. On t27 the tree stage had hung 22 such buffers, one
  per kernel word register, on one net of 24 loads, and those registers
  were the tree's latest sinks at 421.6 to 430.9 ps.
- Each mode is repaired in two sessions, one for each corner, as in the
  report stages, because two corners in one session mix clk_core's
  latencies. Hold at FF is raised to the margins of the mode repairs
  (8 ps at register inputs, 12 ps at the SRAMs). Setup at SS below 10 ps
  and any slew, capacitance or fanout miss are repaired next. A session
  that finds nothing below those figures changes nothing.
- Only new and resized cells are legalized, with every other cell locked.
  The nets whose pins changed or moved lose their wires, and the global
  router's incremental mode routes them.
- The detailed router then runs on the whole database. Its first pass
  keeps the wires that are left, routes the open nets and checks them
  against every other wire. Its later passes clear what that pass found
  and may take up neighbouring nets to do so (175 on t13, 78 of them clock
  nets). If it stops on DRT-1231 (a pin without an access point) on a net
  that the repair did not touch, that net loses its wire too and the route
  runs again in a new session.

The router's own rule check (drt::check_drc, flow/6_6_check.tcl) runs on
the routed database and on the ECO's, each in a session of its own, and
the stage fails on any marker that the routed database did not have,
with one exception. A new marker that names a single net, of a rule and
layer for which the routed database already holds single-net markers, is
of a known class: it is listed in 6_6_eco_known_markers.rpt and left to
sign-off's drc. On the grade's run t19 eight such markers (M2 end-of-line
keep-out and spacing, one net each) came back in the same places after two
reroutes, one of which freed 66 nets around them, and sign-off's drc
passed the database that held three of them (t19s). A marker between two
nets, or of a rule or layer that the routed database lacks, still frees
its nets for up to two reroutes and then stops the stage.
flow/eco_markers.tcl sorts the markers; make eco-markers-test runs it on
the reports in tests/cases/eco_markers and fails when the class drops the
layer. The check of the routed database is a make target of its own
(6_5_route_check.rpt), because it takes up to 28 GB. It finds 637 markers
on t13, which signoff's routing and drc checks pass, so those may stay. An
earlier form of the stage held the untouched nets as special nets, and
signoff then found corner-spacing faults between rerouted and held wires
that the router had not seen (runs/t12_route.rst). The stage's figures on
t13 are in runs/t14_eco.rst.

After detailed routing every row is filled with filler cells in the two
flavours that the design uses; decap cells are left out, because their M1
shapes can break spacing to wires drawn before them. Detailed routing is
the longest stage: on ten threads it took 38 to 39 minutes on t12 and t13
and 24 minutes on t15, with about 8,500 violations after the first pass
and none after the fifth to seventh.

The final database is build/flow/6_final.odb, with its DEF (6_final.def) and
the hand-off netlist without fill and taps (6_final.v). The GDS
(6_final.gds) is streamed by KLayout with the platform's layer map and cell
layouts. The KLayout technology is written at run time with every LEF named
by absolute path, because the DEF reader looks for relative paths beside
the DEF and drops the router's vias when it does not find them. The stream
then has to hold a non-empty cell for every via that the DEF's routing
names (scripts/gds_vias.py). The SRAM has no layout in the kit, so its cell
stays empty.

Verification
------------

The reference model (model/karaka_sinc_model.py) computes each run's groups
from the definitions above, and checks its incremental position accumulator
against the rational positions at every point. model/make_cases.py writes
twelve cases for the chosen TAPS into tests/cases/: the record, tags,
kernel, configuration and expected groups.

The testbench (tb/karaka_sinc_tb.sv) was written from this specification and
doc/interface.rst, without the RTL's internals. It drives ingest from
``in_clk``, loads the kernels through the register port in every run, and
compares every group with the model's in order. Its twelve runs:

.. list-table::
   :header-rows: 1

   * - Run
     - Cases and events
   * - workload
     - L = 4, 14,000 groups, out_ready high, prints
       ``FIGURE points_per_cycle`` and is the power workload
   * - long
     - factor32 (L = 32, r0 = 29) and factor10 (L = 10, to the record end),
       40,960 groups each
   * - seams
     - a run stopped in mid-segment, factor2 (L = 2, straddling groups, 17
       junk beats), factor3 (taps past the end), start0, start1, past_end
   * - backpressure
     - random out_ready and in_valid gaps; factor2, saturate, start0
   * - single_band
     - clk_core at 1.0 GHz from power-up; rst_cfg_n twice in mid-traffic,
       the second after start, stop, start
   * - resets
     - rst_core_n and rst_ras_n in mid-traffic with an access in the first
       cycle after each, DROPPED across a register reset, a START during a
       core reset
   * - switch
     - switches both ways, eight core resets alternating CTRL.RATE, a silent
       clk_bi left by a core reset, clk_bi stopped at 15 points around a
       SWITCH, CTRL.RATE = 0 written after 40 core restarts on clk_sb; then
       either source stopped high in 621 passes (15 points around a SWITCH,
       before a core reset that selects the other source, 0 to 8 edges after
       a core reset release), restarted over full periods of the other
       source in 50 ps steps across the hold; and 148 core resets asserted
       in a high phase of the running source or during a SWITCH
   * - switch_rewrite
     - CTRL.RATE = 1 written in the first access after 40 core restarts on
       clk_bi, the release 0.1 ns later each pass
   * - switch_release
     - CTRL.RATE = 0 presented in a core reset on clk_sb and taken 0.2 to
       2.2 ns after the release, clk_cfg slipped 50 ps each of 40 passes,
       then clk_sb restarted after one reset synchronizer edge in 8 phases;
       then either source stopped low in 621 passes at the same points and
       restart times as the stopped-high passes of the switch run
   * - cfg_reset_stopped_clock
     - rst_cfg_n pulses inside clk_core gaps (a SWITCH, a silent clk_sb),
       then STATUS and a case against the model
   * - scan
     - test_mode high, every clock from scan_clk, case short
   * - errors
     - ERR_ACCESS, ERR_REJECTED and ERR_FRAMING cases, CLEAR and STOP rules,
       KERNEL_DATA read back after other writes

The port rules of doc/interface.rst are checked in every run. An immediate
assertion in ``sinc_window`` checks that no tap word is older than twelve
cycles when its group enters the core-side stage.

Seven more runs of the same top stand outside the list, as an extra bench of
both configurations. Each fails on release 1.3's RTL, and
command_after_core_reset also on the reset mend before commands were held
off after a core reset. They read TAPS
from ID and load a kernel of their own, so ``make bench-new`` runs them at
TAPS 10 and 6 (a copy of the top with its default changed) and at 833 and 750
ps:

.. list-table::
   :header-rows: 1

   * - Run
     - Events
   * - stopped_way_out
     - a SWITCH to a source stopped low, left by CTRL.RATE written inside a
       core reset and after its release, from each source; BUSY read in the
       core reset from the second ``clk_cfg`` edge on, then a 40-group run
   * - status_after_pulse
     - ``rst_core_n`` pulses of 0.8 to 2.8 ns between two ``clk_cfg`` edges
       during a run, at three phases, each with a STATUS read on the first
       edge after the release
   * - ras_reset_order
     - ``rst_ras_n`` with ``clk_bi`` stopped and both buffers full, in the
       ``clk_core`` pause of four SWITCHes, and 100 pulses of 100 to 400 ps
       with ``clk_ras`` 5 ps slower than ``clk_bi``; one gap of at most 16
       groups and DROPPED four points a lost group
   * - core_reset_out_valid
     - ``rst_core_n`` 165, 400 and 704 ps after a rising ``clk_ras`` edge
       with a group waiting; ``out_valid`` changes only on rising ``clk_ras``
       edges and is low after the second
   * - command_after_core_reset
     - START on each of the first eight ``clk_cfg`` edges after
       ``rst_core_n`` rises, at 16 phases against ``clk_bi``; dropped with
       BUSY 0 on edges 1 to 4, taken and run on edge 8, and never taken
       while BUSY read 0
   * - dropped_after_pulse
     - ``rst_core_n`` pulses of 0.8 to 2.8 ns between two ``clk_cfg`` edges
       at three phases, each after a ``rst_ras_n`` that lost the full FIFO;
       DROPPED reads 0 on the first edge after the release and later
   * - ras_reset_taken
     - ``rst_ras_n`` at 20 phases over one ``clk_ras`` period, the first
       10 ps before a rising edge, with a group offered and ``out_ready``
       high; DROPPED four points for each group that never passed the port

A split of an asynchronously asserted reset between the flops it gates
cannot show in a zero-delay simulation. ``make reset-fanout`` checks it on
the structure instead: each reset synchronizer output is tied asserted in
the flattened RTL, and every flop that it reaches through logic must then
take a next state that does not depend on the state of those flops. It
failed on 68 flops of release 1.3's RTL and passes now, and
tests/cases/reset_fanout holds a case that must fail and one that must
pass.

Sign-off's mutant check catches 27 of 30 mutants over all modules and 18 of 20
in control logic on the RTL and bench of release 1.1 (e70c86e,
build/signoff/ci16_function), against 28 of 30 and 20 of 20 on release 1.0.
The mutants are drawn from the design, so the set changed with the new switch.
Five survive the locked bench, which alone counts at a release.

A second bench of the same top, tb/karaka_sinc_scan_enable_tb.sv, catches
one of them, the test enable of the clock gate in ``sinc_position`` stuck
at 0. In the RTL that gate is the only user of ``scan_en``, since the chains
are stitched after placement. Its run holds ``scan_en`` high in test mode
for 37 ``clk_core`` edges while issue waits for a credit. The gate then
clocks the position registers on every edge, and at L = 4 each edge moves
every lane by exactly one group, so the groups after the wait must be the
model's groups 37 further on. With both benches the check catches 28 of 30
and 18 of 20 on release 1.1 (runs/mutants_extra.rst). On release 1.3's RTL
the check draws the same list on both configurations, 90.0% of all and
95.0% of control mutants caught at 833 ps and at 750 ps, and three of
those below survive, survivors 8, 22 and 103 of that list
(runs/r13_handover.rst). With the reset mends and the seven reset runs, the
check at 833 ps catches 96.7% of all and 90.0% of control mutants, and
three survive: the STOP pulse's ``running`` gate and the ``segment`` reset
bit below, and the load condition of ``lost_held`` in
``sinc_output_buffer`` inverted. That mutant loads the lost count on every
edge but the one where the flush has been seen for two cycles, so DROPPED
takes the count of one edge earlier. The write pointer is still by then,
and the pointer of groups taken has crossed by then in a zero-delay
simulation, so both counts are equal. The second cycle of wait
is margin for a synchronizer that resolves late, which no simulation here
can show. On release 1.1's RTL four survive:

- ``edge_sb_last`` of the clk_bi side in ``sinc_clock_switch`` never
  reset. After a reset of that side the flop can hold 1 while its
  synchronizer restarts at 0, so the first comparison reads as an edge and
  the stop count starts one clk_bi cycle late. The hold then comes one cycle
  later, which lies inside every bound the specification gives, so no port
  check drawn from it sees the mutant (runs/t16_stopped_bench.rst).
- Bit 5 of the reset value of ``segment`` in ``sinc_segment_writer``
  inverted. The writer loads ``segment`` with 0 in every cycle in which
  ``running`` is low, and the core reset clears ``running`` on the same
  edges, so the wrong value lasts only until the first edge after the
  release. In that time no beat is taken, ``in_ready`` is low and nothing
  else reads ``segment``, so no port can show it.
- ``!running`` stuck at 1 in the stopping condition of ``sinc_position``,
  which then clears ``stopping`` on every START pulse. The register block
  sends that pulse one cycle after it saw ``running`` low, and ``running``
  rises only on the pulse. Two commands are never taken in neighbouring
  core cycles (below), so the pulse never meets a running core and no port
  changes.
- The STOP pulse gated by ``running`` in ``sinc_registers``, below.

The settle counter that survived on release 1.0 is gone from the new
switch. Tried by hand on the old switch with the new list, it left every
``clk_core`` edge as it was (runs/t16_stopped_bench.rst).

The STOP pulse gated by ``running`` in ``sinc_registers`` with the gate stuck
open, cannot reach a port. ``sinc_position`` acts on a STOP only while its run
flag is set, so the mutant differs only for a STOP taken in the one core cycle
between a START pulse and that flag. The register block refuses a COMMAND
write while BUSY, and outside a core reset BUSY clears only once the snapshot
that shows the earlier command taken has crossed back to clk_cfg, which takes
several clk_cfg cycles. Two commands are therefore never taken in neighbouring
core cycles.

The switch case that rewrites CTRL.RATE after a core restart on clk_bi
failed on the RTL of 443a664. The seven cycles of the clk_bi side ended
before the seven of the clk_sb side, because its clock is faster. The
clk_bi side then wanted its gate again from the select register while the
clk_sb side still followed the new CTRL.RATE and had just opened its own, so
both enables were high together. The bench (build/signoff/b1, commit
9b0e461) saw clk_core low pulses down to 3 ps in 13 of the 40 passes. Each
side now holds the CTRL.RATE value that it saw when the core left reset,
since a rate written after the release must wait for a SWITCH (Commands and
status). The case is the bench run ``test=switch_rewrite`` and passes.

Sweeps of some 100,000 passes of CTRL.RATE writes, SWITCH commands and
resets at fine phase steps around each other found no fault on the RTL of
5daecc3 while both sources ran. They found three where a clock stops or a
reset is shorter than a clock gap, each now a bench run:

- ``test=cfg_reset_stopped_clock``. An ``rst_cfg_n`` pulse that started
  and ended while ``clk_core`` was stopped (a SWITCH gap, or a silent
  ``clk_sb``) left the core's toggle copies stale, and the core took a
  START, SWITCH and KERNEL_WRITE from the reset. The register reset is
  released in ``clk_core`` two edges after the clock returns, together with
  the cleared toggles. The register reset reaches the command receivers
  through a second synchronizer in ``clk_core``, and the command hold lasts
  one cycle past its release.
- ``test=restart_after_reset_edge``, also part of the switch_release run.
  ``clk_sb`` stopped after exactly one edge of its reset synchronizer and
  started again while the ``clk_bi`` gate was open. Its side left reset
  with the synchronizers still holding what they saw before the stop and
  opened its gate for one cycle beside the other (low pulses of 17 to
  332 ps). The ``clk_sb`` side now opens only after wanting for three of
  its cycles, which refills them (35e9dbd).
- ``test=restart_after_wanting``, outside the run list and open in
  signoff/pending. ``clk_sb`` stopped after its fourth or fifth edge past
  a core reset release, with CTRL.RATE = 0 written in the stop so that the
  ``clk_bi`` gate opens, and then started again. The ``clk_sb`` side's wait
  count is already full and its synchronizers hold what they saw before
  the stop, so its gate opens beside the other (low pulses of 50 to
  217 ps). A second sweep of 131,000 passes on 219b509 found this one and
  no other new fault.
- ``test=stopped_high``, outside the run list and open in
  signoff/pending. A source that stops high with its gate open holds
  ``clk_core`` high. After a core reset or a SWITCH has opened the other
  gate, its restart gives low pulses of 116 to 200 ps, because each side
  watches the other side's enable flop and not the state of its gate.

The switch run's eight core resets first left clk_bi stopped from the silent
source case before them, so the resets with RATE = 0 restarted no clock and
passed on a stale BUSY. The run now starts clk_bi before them. Gate-level
runs start the netlist from random states, and they found the status
snapshot that a stopped clk_core left unreset (Commands and status).

The clock switch is also simulated on the routed netlist with the delays of
the layout (scripts/switch_sim, ``make switch-sim``). On run t15 every
switch completes, the runs after each match the model, and the register
clock pins see low pulses of 404 ps at SS and 411 ps at FF against the
400 ps required. On t13, before the switch's cells were changed, they saw
388 ps at SS, of which the switch with the port's driving cell took 13 ps
and the tree 16 ps (runs/t12_duty_trials.rst).

RTL freeze
----------

The RTL is frozen at commit 443a664, after the first full pass to a routed
database. Later RTL changes need a reason from a report, a review finding
or a failing test, named in the commit. Those since are the switch's cells
(7befa8f, for the clk_core pulse width) and the switch and command receiver
fixes of 05f651f, 5daecc3 and 35e9dbd (bench runs that failed, see
Verification).

The status snapshot's end-of-run cycle (sinc_registers, Commands and
status) was changed after the freeze, because the bench runs seams and
resets failed at the grade's clocks below (runs/g133_bench.rst).

Speed grade g133
----------------

The grade g133 is the same block for a 170.7 GS/s converter, with
``clk_bi`` and ``clk_ras`` at 750 ps (1.333 GHz). It keeps release 1.1's
ports, RTL and function, and drops into release 1.1's slot with the same
outline, die, pin shapes and south-edge pin order. Everything from
synthesis on is a new implementation in build/g133, built by
``make GRADE=g133`` and signed off as the level ``karaka_sinc_g133``
(signoff/karaka_sinc_g133.toml, design_g133.json).

Clocks
~~~~~~

.. list-table::
   :header-rows: 1

   * - Clock
     - func_bi
     - func_sb
     - scan_shift
   * - ``clk_bi``
     - 750 ps
     - 750 ps
     -
   * - ``clk_sb``
     - 1.0 ns
     - 1.0 ns
     -
   * - ``clk_core``
     - 750 ps
     - 1.0 ns
     - ``scan_clk``
   * - ``clk_ras``
     - 750 ps
     - 750 ps
     -
   * - ``clk_cfg``
     - 4.0 ns
     - 4.0 ns
     -
   * - ``scan_clk``
     -
     -
     - 10 ns

The block still delivers four points per core cycle, 5.33 Gpoints/s in
func_bi. The grade's SDCs (constraints/g133) set the released files'
variables ``bi_period``, ``ras_period``, ``crossing_bound``,
``reset_bound`` and ``ingest_bound`` to 750 and source them, so every
asynchronous path is bounded by 750 ps, in scan_shift too, and scan chain
15's outside delay is 5% of 750 ps. Without them the released files keep
release 1.1's 833 ps.

Budgets
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Item
     - ps
   * - Period
     - 750
   * - Setup uncertainty
     - -25
   * - SDFH flop in LVT, clock to QN plus setup, with the 5% derate
     - about -108
   * - Skew allowance
     - -80
   * - 5% OCV on about 290 ps of unshared tree
     - about -29
   * - Left for logic and wires
     - about 508

A stage keeps about 450 ps of library delay, against 530 ps at 833 ps.
The port budgets are the requirements' absolute figures. ``out_*`` keeps
375 ps and ``out_ready`` 333 ps on ``clk_ras``, which leave 350 ps from the
clock to an output pin and 392 ps from ``out_ready`` through its load
enables. ``in_*`` inputs keep 40% and ``in_ready`` 45% of ``clk_core``
(300 and 337.5 ps in func_bi), ``reg_*`` 2.0 ns and scan 40% of
``scan_clk``. The insertion targets stay 420 ps for ``clk_core`` from
either source pin and 350 ps for ``clk_ras``, with skew at most 80 ps,
and SLVT may take up to 28% of the cells.

Clock pulses
~~~~~~~~~~~~

The requirements' 400 ps pulse is 48% of 833 ps. A 750 ps source has
375 ps phases, so no switch can keep 400 ps on the grade. The grade holds
every ``clk_core`` pulse to at least 48% of the shorter source period,
360 ps, in a switch either way and with a stopped source, at SS and FF.
This is the share that the requirements set and the figure that the
locked testbench checks. The switch and tree may therefore add at most
15 ps of duty distortion, measured by the edge trace before routing and by
the routed switch simulation. Release 1.1 keeps 400 ps.

Release 1.1's tree took 17.1 ps in the edge trace, mostly as falling edges
that the tree's buffers and clock gates delay. The grade gives the merge's
inverter an INVx3 in place of the RTL's INVx5 at the tree stage
(``ROOT_INVERTER``). Its slower rising output delays the rising edge at the
root by about 3 ps more than the falling one and makes up for the tree.

Stopped sources
~~~~~~~~~~~~~~~

The stop detection and the restart window are counted in cycles of the
watching source, which stand for less time on the grade. The restart
window of Stopped sources (14 to 21 cycles of the watching source) is
10.5 to 15.75 ns for a stopped ``clk_sb`` and stays 14 to 21 ns for a
stopped ``clk_bi``.

Implementation
~~~~~~~~~~~~~~

The grade's flow is release 1.1's flow with these settings:

- Synthesis at 750 ps. ABC gave the same 39,497 cells as at 833 ps.
- SLVT libraries are loaded from placement on. Mapping stays in LVT and
  RVT, and timing repair swaps SLVT in on failing paths only.
- Repair may size the rising-edge scan flops (SDFHx1 to x4). Release 1.1's
  list kept every SDF cell out of repair, which left sample registers at
  SDFHx1 with 17 loads on the worst path.
- The merge's inverter is an INVx3 (Clock pulses).

The SRAM row, pin channels and pins stay as released, and the band below
is placed anew by the same placement script.

On the grade's run of record t20 (runs/t20_g133.rst), which is release
1.2:

- Setup is +21.0 ps and hold +7.4 ps.
- Clock slew is 37.5 ps at worst at TT.
- clk_core's insertion is 416.2 ps, with 66.6 ps of skew.
- SLVT is 0.81% of the cells.
- The switch simulation's shortest low pulse is 361.0 ps at SS and
  366.0 ps at FF.

Sign-off ends SIGNOFF OPEN, and every open item is listed. t19 had
stopped at its ECO stage's rule check gate, and it left one clock pin at
63.0 ps of slew (runs/t19_g133.rst).
