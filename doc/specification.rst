HARQ combiner specification
===========================

The combiner takes the detector's LLR stream for one sector-carrier of an
802.16e base-station uplink, combines every retransmission with what earlier
transmissions of the same packet left in its soft buffer, and hands each
combined value, with its natural-order position, to the CTC decoder. It is one
flat block, ``harq_combiner``, in IHP SG13G2, with eight
``RM_IHPSG13_2P_1024x32_c2_bm_bist`` two-port SRAMs as the soft buffer. The
chip places six copies, one for each sector-carrier.

The ports and registers are specified in ``doc/interface.rst``. This document
gives the behaviour behind them, the pipeline, the clocking and reset, and the
floorplan. Where a number is needed for verification it is given here once.

Normal operation
----------------

You send a burst as one header beat followed by data beats, all on the LLR
port with ``llr_valid`` high. The header names the channel, the FEC block
size, where the burst starts in the mother codeword, and how its values are to
be combined. Each data beat carries eight 6-bit LLRs. The block weights each
LLR, walks the mother codeword's circular buffer from the start offset, adds
the value to (or writes it over) what the channel's buffer holds at that
position, and outputs the result eight cycles later with the value's
natural-order position for the decoder. There is no back-pressure: a beat can
come in every cycle, and every accepted data beat gives one output beat.

Before the first burst on a channel, you open the channel and give it its
buffer's base row by a ring write to its channel table entry.

A burst ends where the next header begins. Idle cycles (``llr_valid`` low)
may come anywhere and do not end a burst.

Clocks
------

============  =========  ===========================================
clock         period     use
============  =========  ===========================================
``clk_core``  9.433 ns   LLR input, combining, output, registers
``clk_ring``  50 ns      register ring node; asynchronous to clk_core
============  =========  ===========================================

In scan shift (``scan_en`` = 1, ``scan_mode`` = 1) both clocks run at 40 ns.
The speed grade g125 runs ``clk_core`` at 8.0 ns and keeps everything else
of this table (see Speed grade g125).

Header beat
-----------

A beat with ``llr_valid`` = 1 and ``llr_head`` = 1 is a header. Its fields in
``llr_data`` are:

===========  ========  ====================================================
bits         field     meaning
===========  ========  ====================================================
5:0          channel   channel number, below NCHAN
9:6          size      FEC block size code, 0 to 11 (table below)
20:10        start     circular-buffer position of lane 0 of the first beat
21           ir        1 for incremental redundancy, 0 for chase
22           first     1 for the first transmission of a packet
23           fill      1 for a fill burst (needs ir = 1)
31:24        weight    unsigned, 32 is a gain of 1.0
47:32        reserved  captured and read back; bit 32 is ``lost_first`` in
                       revision A1 and is ignored in A0
===========  ========  ====================================================

A header is discarded, together with every data beat up to the next header,
when any of these holds:

==  ===================================================================
#   condition
==  ===================================================================
1   the channel is at or above NCHAN
2   the channel's table entry is closed
3   the size code is above 11
4   the start offset is L or more
5   the channel's buffer runs past row 1023 (base + R - 1 > 1023)
6   ``fill`` = 1 with ``ir`` = 0
==  ===================================================================

Conditions 2 and 5 are not judged when 1 holds, and 4 and 5 are not judged
when 3 holds. Each discarded header adds one to the discarded-header counter,
and each data beat that follows a discarded header, or that comes after reset
before any header was accepted, adds one to the discarded-beat counter. The
first header discarded after your last ``LAST_DROP_LO`` read is kept with its
reasons until you read it (interface, Registers). The reserved bits play no
part in the checks.

FEC block sizes
---------------

The size code selects one of the twelve CTC block sizes of IEEE Std
802.16e-2005, section 8.4.9.2.3 "Convolutional turbo codes", with the
subblock interleaver parameters m and J of section 8.4.9.2.3.4.2 "Subblock
interleaving" (its table of parameters). N is the number of couples, L = 3
N_EP the length of the mother codeword in values, W = L / 4 the number of
buffer words and R the number of buffer rows that a channel uses.

====  =====  ===  ===  ===  =====  ===  ==  ====
code  N_EP   N    m    J    L      W    R   skew
====  =====  ===  ===  ===  =====  ===  ==  ====
0     48     24   3    3    144    36   5   no
1     72     36   4    3    216    54   7   no
2     96     48   4    3    288    72   9   no
3     144    72   5    3    432    108  14  no
4     192    96   5    3    576    144  18  no
5     216    108  5    4    648    162  21  yes
6     240    120  6    2    720    180  23  no
7     288    144  6    3    864    216  27  no
8     360    180  6    3    1080   270  34  no
9     384    192  6    3    1152   288  36  no
10    432    216  6    4    1296   324  41  no
11    480    240  7    2    1440   360  45  no
====  =====  ===  ===  ===  =====  ===  ==  ====

Every row has (J-1)·2^m < N ≤ J·2^m, but that bound does not fix m and J:
for N = 48 both (4, 3) and (5, 2) meet it. The values above are the
standard's, and the reference model checks each row by generating the
interleaver addresses and comparing the start of the sequence with values
worked out by hand from the standard (for N = 48: 0, 16, 32, 8, 24, 40).

Weighting
---------

Lane i of a data beat holds a 6-bit two's-complement LLR x in bits 6i+5:6i.
With the burst's weight w, the block forms

    v = clamp((x·w + 16) >> 5, -127, +127)

where >> is an arithmetic shift, so the division by 32 rounds to nearest with
ties toward plus infinity. The product lies in -8,160 to 7,905, so v before
clamping lies in -255 to 247. Examples: x = 31, w = 32 gives 31; x = -32,
w = 255 gives -127; x = -1, w = 16 gives 0 (-0.5 rounds up); x = 1, w = 16
gives 1 (0.5 rounds up).

Positions
---------

The mother codeword has L values, numbered 0 to L-1 in the order of the
circular buffer. Lane i of data beat b of a burst (b counts the data beats
after the header from 0) takes the position

    p = (start + 8b + i) mod L

so a burst longer than L - start wraps to position 0 and repeats the
codeword.

Positions 0 to N-1 are subblock A, N to 2N-1 subblock B, 2N to 4N-1 hold Y1
and Y2 alternately (Y1 at even offsets from 2N), and 4N to 6N-1 hold W1 and W2
alternately. So a position p belongs to subblock s at index j with

============  ===========  ===================
range of p    s            j
============  ===========  ===================
0 to N-1      0 (A)        p
N to 2N-1     1 (B)        p - N
2N to 4N-1    2 + (p odd)  (p - 2N) / 2, floor
4N to 6N-1    4 + (p odd)  (p - 4N) / 2, floor
============  ===========  ===================

(2N and 4N are even, so the parity of p is the parity of p - 2N and p - 4N.)

The value at index j of a subblock was taken by the encoder's subblock
interleaver from couple AD(j) of that subblock. The natural-order position,
which the block outputs with the value, is

    tag = s·N + AD(j)

and lies in 0 to 1,439, so it fits 11 bits. AD is the interleaver's address
sequence: with k counting from 0, the tentative address is
T_k = 2^m (k mod J) + BRO_m(floor(k / J)), where BRO_m reverses the m-bit
binary form of its argument; T_k is kept if it is below N and skipped
otherwise, and AD(j) is the j-th kept address.

Combining
---------

Each buffer position holds an 8-bit two's-complement soft value. The header
decode forms ``fresh`` from the header: in revision A0, ``fresh`` = ``first``;
in revision A1, ``fresh`` = ``first`` or ``lost_first``.

A data burst with ``fresh`` = 1 starts a new packet on its channel. Its first
L values overwrite the buffer, and any later repetition adds to them. So a
data beat overwrites when ``fresh`` = 1 and 8b < L, and adds otherwise. L is
a multiple of 8 for every size, so this choice is the same for all lanes of a
beat. The bytes of a written word that the beat does not
carry are written back as the combine stage selected them (forwarded or
read), so every beat reads its words, overwrites included. An add saturates:
the new value is clamp(old + v, -127, +127). A sum of
-128, which fits eight bits, is clamped to -127 too. An overwrite stores v.
The output value of a data beat's lane is the value written.

A fill burst (``fill`` = 1, ``ir`` = 1) carries no LLRs: the LLR bits of its
data beats are ignored, and its beats walk the positions as data beats do.
When it is not fresh, it reads and outputs the stored values and writes
nothing. When it is fresh, it writes zero and outputs zero. This differs from
a plain reading of "fill beats only read", because the positions that a new
packet's first subpacket did not carry still hold the previous packet's
values, or a power-up pattern, and would otherwise be output and later added
to.

The ``ir`` bit has no other effect on combining.

Rule for fresh bursts
~~~~~~~~~~~~~~~~~~~~~

The block does not track which positions of a packet have been written. So
every fresh burst that carries fewer than L values must be followed, before
any later burst of that packet on the channel, by a fresh fill burst over
exactly the positions that it left out: with C = 8 × (its number of data
beats), the fill starts at (start + C) mod L and has (L - C) / 8 beats. Then
every position of the packet has been written once since ``first``.

This is an interface rule, and the block cannot detect a breach. The
outcome of each breach is fixed by the rules above:

- With no fill pass, a later non-fresh burst adds to whatever the left-out
  positions held: the previous packet's values, or the power-up pattern.
- With a fill pass that overlaps the positions of the fresh data burst, the
  overlap is set to zero and the values just written there are lost.

A chase packet (``ir`` = 0) cannot use a fill burst. Its later transmissions
must carry no position that its fresh burst left out.

Soft buffer
-----------

A buffer word holds four consecutive positions of one channel: word w holds
positions 4w to 4w+3, with position 4w+k in byte k (bits 8k+7:8k). Word w of a
channel lies in bank (w + s) mod 8, at row base + floor(w / 8), where base is
the channel's base row from its table entry and the skew s is 2 for the last
two words (w = W-2 and W-1) when W mod 8 = 2, and 0 otherwise. Only N_EP = 216
(W = 162) has the skew.

A data beat's eight positions cover three consecutive words, counting the wrap
from word W-1 to word 0, or two when it starts on a word boundary. Without the
skew, words 160, 161 and 0 of size 216 would fall in banks 0, 1 and 0. With
it they are in banks 2, 3 and 0. For every other size W mod 8 is 0, 4 or 6,
and any three consecutive words lie in three banks. The skewed words stay in
row base + 20, where banks 2 and 3 have no other word of the channel.

A channel uses R = ceil(W / 8) rows from its base, 45 at the most. The 1,024
rows of eight banks hold 32,768 values. Channels' row ranges may overlap: the
block does not check it, and overlapping channels share values.

Pipeline and latency
--------------------

A beat goes through the stages below, one cycle each, and no stage stalls. A
beat that is at the LLR pins when a rising edge e of ``clk_core`` samples it
is in the input register from edge e and in the output register from edge
e+8, so its output beat is on the ``out_`` pins from edge e+8 to edge e+9.
This latency of eight cycles is the same for every accepted beat.

=====  ==========  ==============  ==========================================================
stage  edge        name            work
=====  ==========  ==============  ==========================================================
1      e           in              input register at the west pins
2      e+1         weight          header decode and checks, channel table look-up, burst
                                   context, weight and clamp, lane-0 position
3      e+2, e+3    steer           lane positions to words, banks and rows, byte shift by
                                   position mod 4 (e+2); word slots across the channel to
                                   the banks' request registers (e+3)
4      e+4         read            request drives the SRAM's read port, which takes it at
                                   e+4; row matches against the writes in flight
5      e+5         access          SRAM read data into a register beside the SRAM pins
6      e+6         combine         forward select, add or overwrite, clamp, into the write
                                   register
7      e+7         write           the SRAM takes the write register's word at e+7; bytes
                                   steer back to lanes
8      e+8         out             output register with tags and channel, at the east pins
=====  ==========  ==============  ==========================================================

The steer stage takes two cycles so that the second holds only a three-way
select and the wire across the channel. The tag unit runs beside stages 3 to
7 and meets the values at stage 8.

Forwarding window
~~~~~~~~~~~~~~~~~

Each bank sees at most one word of each beat. Counting in cycles, let the beat
that reaches stage 4 in cycle t be X, and X-d the beat d cycles ahead of it
(idle cycles count). The SRAM takes X's read at the end of cycle t. It takes
the write of X-3 at the end of cycle t too, the write of X-2 one cycle later
and that of X-1 two cycles later. So:

- a bank writes every word that its beat touches, whole (all four bytes), and
  only data beats and fresh fill beats write;
- when X-3 writes the same row in the same bank, the bank does not issue X's
  read at all, because the SRAM has no conflict handling and a read and a
  write of one address at one edge give undefined data;
- when X-1, X-2 or X-3 writes the same row in the same bank, the combine stage
  takes the youngest such write's word in place of the read data;
- a write by X-4 or earlier has reached the SRAM before X's read.

The in-flight table holds the write register and the words written at the
two edges before, each with its row and a write flag. An idle cycle, a beat
that does not touch the bank and a non-fresh fill beat fill their entry as
"no write". Row matches depend only on addresses, so they are computed in
stage 4 and registered. The loop from the write register through the forward select, the
byte add and the clamp back to the write register closes in one cycle.

Output
------

Each accepted data or fill beat gives one output beat with ``out_valid`` = 1.
``out_value`` lane i holds the value for lane i's position (the value written
by a data beat or fresh fill beat, the stored value for a non-fresh fill
beat), ``out_pos`` lane i its tag, and ``out_chan`` the burst's channel.
``out_start`` is 1 on the output beat of the first data or fill beat after an
accepted header, and 0 otherwise. Headers and discarded beats give no output
beat.

In a cycle with ``out_valid`` = 0, ``out_start`` is 0 and ``out_value``,
``out_pos`` and ``out_chan`` keep the values of the last output beat (zero
after reset).

The output holds one beat per cycle, eight values: 848 M values/s at 106 MHz.
A burst costs one cycle for its header, so a frame of bursts averages less.

Register ring
-------------

The chip's registers are reached over a ring. Every node registers each
ring beat and passes it to the next node one ``clk_ring`` cycle later. A beat
is a command, a node number, a register address and 32 data bits
(``doc/interface.rst``). The ring master, outside this block, sends requests
and takes answers.

A node takes a request (read or write) whose node number equals
``ring_node_id``, and passes every other beat unchanged, answers of other
nodes included. What it does with a request depends on its state:

==========================  ===================================================
state                       what a request for this node gives
==========================  ===================================================
idle, core out of reset     the slot leaves empty; the request goes to the core
                            domain and its answer waits for an empty slot
idle, core in reset         an error answer (code 2) in the same slot
a request outstanding       an error answer (code 3, busy) in the same slot;
                            the outstanding request goes on
==========================  ===================================================

A node holds at most one request. It is outstanding from the cycle in which
the node takes it until its answer leaves on ``ring_out``, and until the
crossing to the core domain has returned to idle. The answer leaves in the
first empty slot (``ring_in_valid`` = 0) after it is ready. Counting from the
``clk_ring`` edge that takes the request, the answer is ready for the slot of
the fourth edge, and the node takes a new request from the seventh edge, or
from the edge after its answer if that is later. When a core reset meets the
request, a code 2 answer can be ready from the second edge, and from the edge
after the answer the node can take a new request, or give it code 2 while it
sees the core in reset. If the core domain goes into reset before the answer
has come back, the answer is an error with code 2.
Reads and writes of an unmapped address, and writes of a read-only register,
give an error answer with code 1 and change nothing.

The ring side sees the core domain's reset through a two-flop synchronizer,
so its view lags the core's by up to three ``clk_ring`` edges at both ends. A
request taken just as ``rst_core_n`` falls is answered with code 2 in a later
slot rather than in its own, and a request that arrives up to three
``clk_ring`` edges after the core's internal reset has ended can still get
code 2. The ring master should retry a code 2 answer after a core reset.

The request crosses to ``clk_core`` by a four-phase handshake: the ring side
raises a request level with the command, address and data held steady, the
core side performs the access in one ``clk_core`` cycle after seeing the
request through a two-flop synchronizer and raises its acknowledge with the
answer held steady, and both levels return to zero the same way.

Crossing details
~~~~~~~~~~~~~~~~

These follow from the model checking of the protocol and fix what the text
above leaves open:

- The ring side's held request (command, address and data) is not cleared by
  ``rst_ring_n``, because the core side can still see the request level and
  perform the access after the ring reset asserts. The core side's held
  answer is not cleared by ``rst_core_n``, because an acknowledge that is
  already in the ring side's synchronizer when the core reset asserts is
  still taken, and the answer it carries must be the access's own.
- The ring side takes the acknowledge and the core's reset state through
  two-flop synchronizers of equal depth. When it sees the core reset and the
  acknowledge in the same ``clk_ring`` cycle, the answer is error 2.
- The synchronized copy of the core's reset state is not cleared by
  ``rst_ring_n``, so a ring reset alone does not make the node answer code 2.
- An answer waits for an empty slot without limit, so the ring master must
  leave empty slots while it waits for an answer.

Resets
------

``rst_core_n`` and ``rst_ring_n`` are active low. Each is asserted
asynchronously and released through a two-flop synchronizer in its own
clock domain, which ``scan_mode`` bypasses. Assertion takes effect at once.
The internal reset ends at the second rising edge of the domain's clock after
the pin rises, so the first edge at which the domain accepts anything is the
third one.

Core reset alone
~~~~~~~~~~~~~~~~

While ``rst_core_n`` is low, and until its internal reset ends:

- LLR beats are ignored, and ``out_valid`` is 0;
- every beat in the pipeline is lost and gives no output;
- the burst context, the channel table (every entry closed, base 0), the
  counters, the last-header registers and the status register are cleared;
- the SRAM contents are kept, so a channel's next packet must start with
  ``first`` = 1;
- the ring node goes on passing beats, and answers its requests with code 2.

The first LLR beat that counts is the one sampled at the third rising edge
of ``clk_core`` after ``rst_core_n`` rises.

Ring reset alone
~~~~~~~~~~~~~~~~

While ``rst_ring_n`` is low, and until its internal reset ends, the node
ignores ``ring_in`` and drives ``ring_out_valid`` = 0. An outstanding request
is dropped without an answer. Its access may or may not have taken place in
the core domain (the order is free), and the ring master's time-out must
cover it. The core domain goes on with its traffic, and its registers keep
their values.

Minimum lengths
~~~~~~~~~~~~~~~

==============  =========================  ==========================================
reset           minimum low time           because
==============  =========================  ==========================================
``rst_ring_n``  2 ``clk_ring`` periods      the core side sees the request fall and
                (100 ns)                    drops its acknowledge within 4 ``clk_core``
                                            cycles, before the ring side leaves reset
``rst_core_n``  4 ``clk_ring`` periods      the ring side sees the core reset through
                (200 ns)                    a two-flop synchronizer within 3
                                            ``clk_ring`` edges and drops its request
                                            at the 4th, before the core's request
                                            synchronizer leaves reset
==============  =========================  ==========================================

Both clocks must run during reset for these figures. Both resets together
need 200 ns.

Scan and clock gating
---------------------

Every flip-flop is a scan flip-flop. The layout stitches them into eight
chains: chains 0 to 6 on ``clk_core`` and chain 7 on ``clk_ring``, with chain
i from ``scan_in[i]`` to ``scan_out[i]``. The RTL drives ``scan_out`` low; the
chains replace those drivers. ``scan_en`` = 1 shifts and opens every clock
gate. ``scan_mode`` = 1 bypasses both reset synchronizers, so the reset pins
reach the flip-flops directly.

Clock gates stop the banks' data registers, the channel table entries and the
output data register when they have nothing to take.

Revision A1
-----------

The second stepping changes only Metal1 to Metal5 and Via1 to Via4 of the
routed A0 layout, using spare cells:

1. Header bit 32 becomes ``lost_first``. A burst with ``lost_first`` = 1 is
   fresh, so its first L values overwrite.
2. Bit 8 of the status register becomes a sticky flag, set when any combine
   clamps (a sum above 127 or below -127, the -128 case included) in a byte
   that is added and written, and cleared by writing 1 to it.

The A0 RTL prepares both: the header's reserved bits are captured with the
burst context and read back, ``fresh`` is formed at the header decode, each
byte combine unit keeps a clamp net qualified by the byte being added and
written, and the status bit has a kept holding flop on an ungated clock leaf.
In A0 that bit reads 0.

You build the revision in two stages on the routed A0 database, ``make eco1``
for change 1 and ``make a1`` for change 2 on top of it, and ``make
equiv-eco1`` and ``make equiv-a1`` prove each netlist equal to the synthesized
netlist of its patched RTL. Each stage finds its registers and kept nets by
name, takes for each new gate the free spare of that kind nearest the pins it
joins, changes pins only, and routes again only the nets that it touched. In
change 1 a nor2 and an inverter form ``first`` or ``lost_first``, and a spare
copy of the gate through which ``first`` enters the fresh register's own logic
reads it, so the captured header keeps ``first`` alone. In change 2 each
bank's flag is a spare flop that takes
a21oi(nor2(c0, c1), nor2(c2, c3), inv(valid)). A tree of nor2 and nand2
gathers the eight flags, and nand2(inv(``status_reserved_next``), the tree's
NOR) feeds the status flop, so that a set wins over a clear. A new wire longer
than 350 um is led through a spare buffer.

Revisions of the derivatives
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The compact derivative and the speed grade take the same two stages on their
own routed databases (``make compact-eco``, ``make g125-eco``), each starting
from its base's released layout once that layout has held its hashes. Each
revision keeps every target of its base: the compact revisions the compact
outline at 106 MHz, the grade's revisions 8.0 ns with A0's outline and pins
and a peak of at least 1,000 M values/s. The rules above hold for all of
them. The grade's patched sources differ from the A0 revisions' only in the
``clk_core`` period of their design file, the grade's constraints and the
folder that the paths name.

The spare flops of change 2 hang on ungated leaves of ``clk_core``, which the
grade's clock schedule does not delay, so each new path is captured on an
undelayed leaf and launched at the same time or later. Hold is not where the
risk lies on the grade, setup is: the clamp paths start at a combine
register behind a delayed gate and end at a spare flop, through spare gates
of one-fold drive. Each stage on the grade therefore times every new path at
the slow corner right after routing, on the flow's extraction with sign-off's
wire scale of 1.12, and fails when one keeps less than 0.1 ns. A spare whose
path keeps less is turned down by name in the grade's list of the ECO set-up,
and the stage then takes the next free spare of that kind; the list holds
nothing for A0 and the compact derivative, so their layouts stay as they are.

=====================  ======  ======  ================  =======================================
revision               spares  nets    worst new path    flag nets through spare buffers
=====================  ======  ======  ================  =======================================
A0 ECO1                3       9       +6.69 ns          -
A0 A1                  54      132     +1.78 ns          532 and 965 um
compact ECO1           3       9       +7.09 ns          -
compact A1             54      132     +2.19 ns          486 and 869 um
g125 ECO1              3       8       +5.44 ns          -
g125 A1                55      140     +0.934 ns         408, 509 and 898 um
=====================  ======  ======  ================  =======================================

Spares and nets count against the base, as sign-off counts them, so an A1
includes its ECO1's. The slacks are those of the ECO timing at the slow
corner (A0's at 9.433 ns, the grade's at 8.0 ns) and the routed lengths (runs ``eco-a1``,
``eco-compact-2`` and ``g125-eco-1``, the new-path tables from run
``g125-eco-1``'s commit). On the grade the tightest new path is
bank 1's clamp through a spare ``nor2_1`` that drives 285 um to the bank's
``a21oi_1``, +0.934 ns against the +0.35 ns that A0's placement would give at
8.0 ns, so no spare is turned down. Each flag net's buffer is a spare
``buf_1``, and the flag tree keeps at least +3.77 ns.

Size
----

The requirements estimate about 30,000 cells. Synthesis of the complete RTL
gives 23,796 cells at NCHAN = 32 and 24,356 at NCHAN = 48 (4,583 registers),
so NCHAN is set to 48, the largest accepted table, which comes nearest the
estimate. The planned size of the design is corrected to about 24,400 cells
after synthesis. No logic is added to reach a size. The eight tag tables
(AD of every size for each lane) are about half of the logic.

Floorplan and clocking
----------------------

The outline is fixed at RTL freeze from 53% utilization of the core by
standard cells, spares and macros. The macros stand in two rows of four that
face each other across one central channel: the north row in orientation R0
and the south row mirrored (MX), so that both turn their pins into the
channel. Bank b lies in the north row for b = 0 to 3 and in the south row for
b = 4 to 7, west to east. The input stage, channel table and ring node sit at
the west end, the output stage at the east end, and each bank's logic along
its macro's pin edge. Standard-cell rows lie only in the channel and at the
two ends. The white space of the outline lies in bands north and south of the
macro rows, without rows, so that spare cells cover the rows at an affordable
area.

The sizes follow from the frozen netlist (run ``route-5``):

==============================  =================================================
item                            derivation
==============================  =================================================
SRAM                            685.49 x 385.37 um, 0.264 mm² each
macro rows                      4 x 685.49 + 3 gaps of 40 = 2,862 um wide
macro block height              2 x 385.37 + a 260 um channel = 1,031 um
core area                       (0.412 mm² cells + 0.037 mm² spares + 2.113 mm²
                                SRAMs) / 0.53 = 4.83 mm²
core                            3109.44 x 1553.58 um at 2:1, on the row and site
                                grid
end columns                     (3109.44 - 2862) / 2 = 123.4 um at each end, of
                                which 113.8 um hold rows
bands without rows              (1553.58 - 1031) / 2 = 260.8 um, north and south
rows                            238.14 um of the channel (10 um keep-outs round
                                the SRAMs) across the core, plus 121 um above and
                                below it in the west end column: 0.768 mm²
==============================  =================================================

The end columns exist for the units that meet the pins at each end. The west
end column keeps rows 121 um above and below the channel, because the channel
table, ring node and ring bridge alone take 45,400 um² of placed cells against
its 54,600 um² of rows. The east end's output stage (19,700 um² placed) fits
the 27,100 um² of channel rows in its end column, so the east end has no rows
beyond the channel. Against rows at both ends, the rows shrink by
27,500 um² and the spare cells by 21,900 um², so the placed cells fill 69.7%
of the rows against 70.2% before.

Spare cells
~~~~~~~~~~~

Revision A1 is built from spare cells, so every kind of spare must be within
60 um of every point of every row, counted as the Manhattan distance to the
kind's own cell centre. This coverage takes precedence over the goal of about
2% of the cell area. The spares are placed in clusters, each holding one cell
of every kind:

================  ======  ================================================
cell              width   serves
================  ======  ================================================
``inv_1``         1.44    the inverters of the clamp OR and the status OR tree
``nand2_1``       1.92    the status OR tree, and the header OR as
                          NAND2 with two inverters
``nor2_1``        1.92    the two NOR2 of each bank's clamp OR, the OR tree
``a21oi_1``       2.40    the valid qualifier of each bank's clamp OR; with one
                          input high it is a NOR2, so no multiplexer is kept
``buf_1``         1.92    repeaters of the long nets across the block
``sdfrbpq_1``     16.80   each bank's clamp register (``clk_core``), in the
                          scan chains
``tiehi``         1.92    holds every unused input and the flop's reset high
================  ======  ================================================

All widths are in um at a height of 3.78 um. The cluster is 107.0 um² in two
rows, the gates under the flop. The one-fold buffer is the smallest that
serves: a 300 um net across the channel (about 57 fF) gives it 0.39 ns of delay
and 0.37 ns of slew at the slow corner, and a 1 mm stretch of a long net
(about 180 fF) gives 0.93 ns and 1.13 ns, inside the 2.0 ns that the 2.5 ns
slew limit leaves with its 20% margin. A net across the whole block is therefore led
through a spare buffer about every millimetre. Each cluster ties its own inputs
to its own ``tiehi``, within 10 um. The ring node's rows get clusters of a
``tiehi`` and a ``sdfrbpq_1`` on ``clk_ring`` (70.8 um²), and no other rows
do, so the ``clk_ring`` flops cover the ring node's rows alone and miss the
60 um reach over every other row: the farthest row point is 2,966.1 um from
one on A0 (the spare check over every row of the routed layout, run
``spares-4``). This miss is open. Meeting it takes ``clk_ring`` clusters on
the gate clusters' lattice over every row, about 124 more (8,800 um², a share
of about 4.5%), and a ``clk_ring`` tree across the die.

The rows form strips, and a strip of width H across is covered with the fewest
sites by k staggered lines of sites along it. The sites of a line are 2h apart
and neighbouring lines are offset by h. A point at the strip's edge is then
h + e from the nearest site, with e the distance of the outer line from the
edge, and a point between two lines that are d apart is at most (h + d) / 2
from one. A reach r therefore needs h + e <= r at both edges and
h + d <= 2r between lines. With (k - 1) d + 2e = H, the largest h is reached
at e = (H - (k - 1) r) / (k + 1), which gives h = r - e and k / 2h sites per
um of strip. For the 238.14 um channel and r = 60 um:

=====  =========  =========  =========  ==================
lines  e (um)     d (um)     h (um)     sites per mm
=====  =========  =========  =========  ==================
3      29.53      89.53      30.47      49.2
4      11.63      71.63      48.37      41.4
5      0          59.53      60.00      41.7
=====  =========  =========  =========  ==================

Four lines are least. Each end column is a strip 113.76 um across and 480.06 um
long, whose least cover is two lines with e = 17.92 um and h = 42.08 um
(23.8 sites per mm). The flow counts each kind at its own centre, so the
offsets of the cells inside a cluster shift the lines against the edges, and
the lines and site spacings must also fall on the row and site grid. This
gives h = 46.56 um for the channel, with the clusters' lower edges 7.56,
79.38, 151.20 and 223.02 um above the channel's, and h = 37.80 um for the end
column.

Sites at the line ends and the ring node's rows add to these counts. The least
number for the rows of this floorplan is 124 sites in the channel east of the
west end column (2,995.68 um at 41.4 per mm) and 11 in the west end column,
135 in all, or 14,450 um² of clusters. With about 20 ring clusters, the spares
then take at least 15,900 um², 3.0% of the cell area. Even the area bound, one
site per 7,200 um² of rows (the diamond of reach 60 um), gives 107 sites and
2.3%. About 2% is out of reach with a 107 um² cluster at 60 um: 2% of the cell
area would allow about 99 clusters, and the flop alone takes 63.5 um² of each.

Pins: ``llr_`` on the west edge, ``out_`` on the east edge, ``ring_`` on the
north edge above the west end, and clocks, resets and scan on the south edge.
Signals use Metal1 to Metal5. The power grid runs on Metal5 (horizontal) and
TopMetal1 (vertical), with Metal5 straps across each macro's supply pins, and
the block's supply pins are its TopMetal1 stripes. TopMetal2 belongs to the
chip.

Each clock has its own tree. The SRAMs' clock pins lead the register leaves by
about 0.5 ns, which relieves the 7.4 ns read access at the slow corner and the
1.0 ns hold on the SRAM inputs together. The lead is the registers' mean
arrival less the SRAM clock pins' mean arrival at the slow corner, timed with
the routed wires: 0.548 ns on A0 (0.42 to 0.61 ns by bank) and 0.592 ns on
the compact derivative (run ``clocks-1``). Spare flip-flops hang only on leaves
that no clock gate stops, because the metal-only revision needs them to
capture every cycle.

Compact derivative
------------------

The derivative ``harq_combiner_compact`` is the frozen A0 design (RTL of
commit 1660bd0, NCHAN = 48) on a smaller outline, for a chip with less room
for its six combiners. Function, ports, registers, constraints, port budgets,
latency, clocks, scan, clock gating, spare cells and every target of this
specification hold for it unchanged; only the outline, and with it the pin
positions and grid stripes, differ. Its die is at most 3,400,000 um², about
two thirds of A0's.

The outline keeps A0's macro rows, channel, gaps and end columns and leaves
out the two bands without rows north and south of the macro rows, so that the
macro rows stand on the core's north and south edges:

==============================  =================================================
item                            derivation
==============================  =================================================
SRAM                            685.49 x 385.37 um
core width                      4 x 685.49 + 3 gaps of 40 um + 2 end columns of
                                123.7 um = 3109.44 um, A0's width on the site
                                grid (6,478 sites of 0.48 um)
core height                     2 x 385.37 + a channel of 260.82 um (69 rows of
                                3.78 um: 238.14 um of rows and the 10 um
                                keep-outs of both macro rows) = 1031.56 um
die                             core + 10.08 um west and east + 11.34 um south
                                and north = 3129.60 x 1054.24 um, 3,299,350 um²
                                (66.9% of A0's 4,933,063 um²)
rows                            as A0: the channel across the core and the west
                                end column 121 um above and below it, 0.768 mm²
==============================  =================================================

Each dimension is set by the macros and the logic between them:

- The width is the row of four SRAMs with the three 40 um gaps that carry the
  south pins and the ``clk_core`` root between the south banks, and the end
  columns that hold the input stage, channel table and ring node (west) and the
  output stage (east). It is A0's width, so that rows and spares keep A0's
  places across, and each pin its stretch of the edge.
- The height is two SRAMs and the channel. The channel's rows hold each bank's
  logic along its pin edge, the lane steering and the combine pipeline; after
  repair about three quarters of its rows are filled, and its tightest global
  route area was at 91% in run ``route-8``. It stays as A0 has it.
- The die area bound is then met by leaving out the bands alone, with
  100,650 um² to spare. A smaller outline would need a narrower channel or
  narrower gaps, which the derivative does not try.

The pins never set a dimension. The west edge holds 50 ``llr_`` pins in the
channel's 238 um (134 um used, on Metal3), the east edge 160 ``out_`` pins in
the same height (201 um used), the north edge 102 ``ring_`` pins above the
west end column (95 um of its 113 um, on Metal2 and Metal3), and the south
edge 22 clock, reset and scan pins, in the three gaps and below the two end
columns.

Every pin stays in the stretch of its edge where A0 puts it (the pin placer
orders the pins within each stretch by the placement), and its route to the
logic changes as follows:

- South pins in the gaps climb the 20 um between the keep-outs of two south
  banks, 408 um from the die edge to the channel's lowest row, where A0's
  climbed 669 um through the band first. ``clk_core`` enters at the middle gap
  as before.
- South pins below the west end column (``clk_ring``, ``rst_ring_n``, chain 0
  and the ring chain) reach its lowest rows 287 um up (548 um in A0); those
  below the east end column (chain 6) climb 408 um to the channel's lowest row,
  since the east end has no rows beyond the channel.
- Ring pins on the north edge come down 287 um to the west end column's top
  rows, where A0's came down 548 um.
- West and east pins enter the channel's ends directly, 261 um lower on the die
  than A0's.

The power grid is A0's, drawn over the new core: Metal1 rails along the rows,
Metal5 straps across the rows every 16 rows and across each SRAM's Metal4
supply pins every 16 um, TopMetal1 stripes every 37.8 um from the south to the
north edge of the core as the block's supply pins, and nothing on TopMetal2.
The rows keep A0's grid from the core's south edge, so the straps still run
along the middle of a row.

The spare cells follow the rows, which are A0's, so the derivation of the
section on spare cells holds unchanged: at least 135 clusters and 3.0% of the
cell area for coverage within 60 um.

Outline bars
~~~~~~~~~~~~

A0's bars stay as they are: the long side west to east, an aspect (core width
over core height) of 1.8 to 2.2, and a utilization (cells and SRAMs over the
core) of 52.5% to 65%. The derivative has its own:

- the long side runs west to east;
- the aspect lies between 2.8 and 3.2: four SRAMs and three gaps in a row
  against two SRAMs and the channel in a column give 3.01, and a change of a
  row or gap moves it by less than 0.2;
- the utilization lies between 78% and 90%: the SRAMs alone fill 65.9% of the
  core, the synthesized cells and spares bring it to 79.2% at the floorplan,
  and the tree, repair and scan add about 4 points (83.6% routed in run
  ``compact-3``); the 90% bar keeps the rows below full with all repair.

The floorplan check reads the bars of the outline that the flow is given.

Speed grade g125
----------------

The grade ``harq_combiner_g125`` is the frozen A0 design (RTL of commit
1660bd0, NCHAN = 48, and A0's testbench) laid out again with ``clk_core`` at
8.0 ns (125 MHz), for a chip whose core clock runs at that rate. It keeps
A0's die of 3129.60 x 1576.26 um, A0's macro places and A0's pins (each on
its layer and at its box), so it drops into A0's place in the chip. Every
other target of this specification holds unchanged: the slow corner with 5%
OCV and 0.28 ns setup uncertainty, hold at the fast corner with 0.05 ns, the
``shift`` mode at 25 MHz, ``clk_ring`` at 20 MHz, the port budgets in ns
(3.4 ns on the LLRs, 3.8 ns to the decoder, 20 ns on the ring), the constant
latency of 8 cycles (64 ns at 125 MHz), the layers, the grid, the IR drop,
scan, clock gating and spare cells. At eight values a cycle the peak
throughput is 1,000 M values/s; the frame still needs 520 M values/s.

Only what follows from the period differs in the grade's constraints: the
``clk_core`` period, the one-period ``set_max_delay`` on the crossings and on
the reset inputs, and the scan-port budgets of a quarter period (2.0 ns) that
hold while the flow leaves the scan controls free. The hand-off checks its
stand-alone constraints against the flow to 1% of the period, 0.080 ns.

Timing budget at 8.0 ns
~~~~~~~~~~~~~~~~~~~~~~~

A0's routed layout, timed at 8.0 ns, shows what the grade must win back. The
figures are the static timer's on the flow's own extraction of the release
1.1 layout (run ``budget-1``): one session a corner, the routed netlist and
its SPEF, and the functional constraints at 9.433 ns and then at 8.0 ns with
propagated clocks. Setup is read at the slow corner and hold at the fast
corner unless a row says otherwise.

=============================================  ==============  ==============
path class                                     A0 at 9.433 ns  A0 at 8.0 ns
=============================================  ==============  ==============
SRAM read data into ``read_data_q``            +0.796          -0.637
``read_data_q`` to ``write_data_q`` (combine)  +4.250          +2.817
registers into the SRAM pins                   +4.031          +2.598
other register to register                     +1.254          -0.179
crossings under ``set_max_delay``              +3.176          +1.743
reset recovery                                 +5.011          +3.578
hold into the SRAM pins, fast corner           +0.371          +0.371
hold into the SRAM pins, slow corner           +0.874          +0.874
=============================================  ==============  ==============

Every setup class loses the 1.433 ns of the period, and the crossings and
resets lose it through their one-period bound. Two classes fail on A0's
layout at 8.0 ns:

- The read path. At the slow corner the ``clk_core`` registers take their
  clock at 1.64 ns on the mean and the SRAM clock pins 0.53 ns earlier, by
  the timer (run ``clocks-1``), and each bank's read registers take theirs
  0.42 to 0.67 ns after its SRAM (run ``budget-1``). The SRAM's read access is
  7.41 ns at the slow corner (2.72 ns at the fast corner), 7.84 ns with its
  load and the late derate, and the read register's setup time is 0.3 to
  0.5 ns. The read path therefore needs 0.64 to 0.69 ns more between the
  SRAM's clock and the read register's clock than A0 gives it (0.69 ns on
  sign-off's extraction).
- The other register paths, in the tag unit (``u_tag.address_q``), the input
  steering (``u_steer_in.row_q``) and the position counter
  (``u_position.lane_position``), 0.18 ns short (0.57 ns on sign-off's
  extraction, whose heavier wires weigh most on the tag unit's weak
  drivers). These are logic that the flow repairs at the new period.

The SRAM's Liberty gives no minimum cycle time, only a minimum pulse width
of 0.4 ns on each clock pin, so the grade's read timing rests on the
Liberty's access time alone. Its hold time on the inputs is 0.896 ns at the
slow corner and 0.338 ns at the fast corner.

Clock schedule
~~~~~~~~~~~~~~

The SRAM taps hang on the earliest tree net that the clock-tree stage
accepts: a net from a cell of at least four-fold strength with room for one
more load. On the grade's tree that is the root for six banks and the net
below it for the other two, once the root has its eight loads. Against A0's
taps that gains about 0.25 ns of lead (0.794 ns against 0.548 ns at the slow
corner), well short of the 0.64 to 0.69 ns needed. The grade therefore takes
its clock to the read registers later as well, through a step of the
clock-tree stage that only the grade takes:

- each bank's combine gate (``u_bank_*.u_combine_gate``) takes its clock
  through a delay cell (``sg13g2_dlygate4sd3_1``) placed beside it, which
  drives the gate's clock input alone and is kept through repair; and
- the SRAM clock pins are aimed at an absolute arrival of 0.80 ns at the slow
  corner, not at a lead under the registers' mean, because the schedule
  itself moves that mean.

The delay cell gives 0.57 to 0.62 ns at the slow corner and 0.25 to 0.27 ns
at the fast corner. Routed (run ``g125-2``, clocks report), the schedule
reads:

=============================================  ==============  ==============
figure                                         slow corner     fast corner
=============================================  ==============  ==============
``clk_core`` registers, mean                   1.551 ns        0.728 ns
SRAM clock pins                                0.63 to 0.90    0.27 to 0.42
                                               ns              ns
read registers after their SRAM, by bank       1.25 to 1.45    0.56 to 0.69
                                               ns              ns
=============================================  ==============  ==============

The same branch clocks the combine registers (``combine_*_q``, 48 a bank),
which load straight from the access registers (``access_*_q``) behind the
access gate, and the scan links into them and into the read registers. At
the fast corner the delay cell and the gate's own later clock cost those
paths about 0.3 ns of hold, with the late derate on the capture clock and the
early derate on the launch. The flow repairs hold at the fast corner after
the tree, with 0.1 ns in hand everywhere: on the grade 1,121 endpoints miss
before repair, against 488 on A0, and repair inserts 1,243 hold buffers
against A0's 649.

What the schedule costs, judged on sign-off's own extraction: the path
classes timed on the SPEFs of sign-off's runs, A0's of run ``release-4`` and
the grade's of run ``g125-2``, both at 8.0 ns (run ``budget-1``). On this
extraction A0 at 9.433 ns reads +0.740 ns on its read path, sign-off's
figure.

=============================================  ==============  ==============
path class                                     A0 at 8.0 ns    g125 at 8.0 ns
=============================================  ==============  ==============
SRAM read data into ``read_data_q``            -0.693          +0.614
``read_data_q`` to ``write_data_q`` (combine)  +2.704          +1.506
registers into the SRAM pins                   +2.162          +1.998
other register to register                     -0.571          +0.963
crossings under ``set_max_delay``              +1.441          +2.094
reset recovery                                 +3.476          +3.743
hold into the SRAM pins, fast corner           +0.383          +0.443
hold, everything, fast corner (``func``)       +0.092          +0.090
=============================================  ==============  ==============

- The combine stage gives up the 0.6 ns by which its launch moves, and the
  read registers now sit nearer their SRAM's outputs, so their outputs drive
  longer wires back to the adders (review row G15).
- Setup into the SRAM pins gives up the SRAM clock's earlier arrival and
  sign-off's heavier wires.
- Hold into the SRAM pins gains from the earlier SRAM clock.
- OCV: the delay cell adds 0.6 ns of clock path that the SRAM's clock does
  not share, so the 5% derate costs about 0.03 ns on the read path and as
  much on the hold of the delayed registers.
- The margin left is the read path's +0.614 ns, the whole sign-off's worst
  setup slack, and +0.063 ns of hold on a scan input into a read register in
  ``shift`` at the fast corner, the whole sign-off's worst hold slack
  (run ``g125-2``).

Sign-off's timing reads the slow corner with 12% more wire capacitance than
the kit's extraction rules give and the fast corner with 12% less.

Closing the logic paths
~~~~~~~~~~~~~~~~~~~~~~~

The flow closes the other register paths at the new period at their cause:

- Synthesis, placement and repair read the grade's constraints at 8.0 ns,
  and global placement on the grade weighs timing.
- Before the tree is built, the grade's flow constraints model the schedule
  as ideal-clock latencies (-0.75 ns on the SRAM clock pins and +0.60 ns on
  the registers behind the combine gates), so that placement and the repair
  before the tree see the read paths as the tree will leave them; with ideal
  clocks alone they would read -0.51 ns. Placed, the grade reads +0.78 ns.
- The first layout (run ``g125-1``) passed the flow's timing by +0.38 ns
  and missed sign-off by 0.041 ns in the tag unit, on a path that drives
  138 fF from a one-fold inverter: sign-off's heavier extraction cost it
  0.45 ns against the flow's. The grade's wire estimates are therefore scaled
  as sign-off scales its extraction (1.12 at the slow corner, 0.88 at the
  fast one), and setup repair keeps 0.1 ns in hand. The tag unit's path then
  reads +1.415 ns.

With the scaled estimates the repair reached the tag unit and the input
steering where placement put them, and no placement constraint on either was
needed.

Power recovery
--------------

The low-power layout ``lp`` (cell ``harq_combiner``, signed off as
``harq_combiner_lp``) is the frozen A0 design laid out again on A0's outline,
pins and macros. It must draw at most 34.0 mW on the specification's
workload at the typical corner, by sign-off's ``power_mw``. A0 draws
35.84 mW (sign-off of run ``release-6``), so the layout must win back
1.84 mW. The RTL does not change. The levers are those of synthesis and
layout: clock gates on the enable registers, a clock tree built for power,
fewer repeaters, hold repair with fewer cells, and smaller cells where setup
slack allows.

Every prediction below uses V = 1.2 V and f = 106.01 MHz (the ``clk_core``
density of 212.02 M toggles/s in sign-off's activity, two toggles a cycle).
A capacitance that is charged and discharged every cycle costs C V² f, which
is 0.1527 mW per pF. Buffer energies are those of the kit's typical Liberty
at a 100 ps input slew and a 36 fF load, per output edge:

===================  ==============  ================
cell                 energy an edge  input capacitance
===================  ==============  ================
``buf_2``            9.9 fJ          2.62 fF
``buf_4``            18.2 fJ         3.70 fF
``buf_8``            36.2 fJ         8.57 fF
``buf_16``           71.6 fJ         17.05 fF
===================  ==============  ================

Wire capacitance is the kit's figure for clock wire, 0.1448 fF/um. On A0's
ungated leaves it gives (5.73 pF of pins + 34.9 mm x 0.1448 fF/um) x
0.1527 mW/pF = 1.647 mW against sign-off's 1.578 mW, so these estimates run
about 4% high on the clock nets.

Breakdown of A0
~~~~~~~~~~~~~~~

Sign-off writes a per-instance power table in the power folder of each
configuration: for every placed instance its internal, switching and leakage
power. The switching power of a net is charged to the cell that drives it, so
a buffer's switching power is that of the net it drives. You read it by
class with ``scripts/power_classes.py``::

  python3 scripts/power_classes.py show build/signoff/harq_combiner/power/instances.tsv \
      --report build/signoff/harq_combiner/report.json --netlist build/flow/final.v \
      --activity build/signoff/harq_combiner/activity/activity.tcl

The script classes every row by its instance name and cell, and never drops
one (fill, antenna diodes, ties and spare gates have classes of their own).
With the routed netlist it walks both clock trees from their ports, and with
sign-off's activity it marks the enable registers that rarely load and the
repair buffers on idle nets. It fails unless the classes sum to the table's
total within 0.005 mW and, given ``report.json``, to sign-off's
``power_mw``. It also fails on a row that it cannot read, a row whose total
is not the sum of its parts, an instance listed twice, and a missing or empty
table. ``compare A B`` sets two tables side by side, class by class, and
``csv`` writes the classes for the README.

A0 by class (sign-off of run ``release-6``, mW):

===================================  ======  ========  =========  =======  ======
class                                cells   internal  switching  leakage  total
===================================  ======  ========  =========  =======  ======
functional flops                     4,583   12.897    1.562      0.003    14.462
SRAMs                                8       7.592     0.026      0.005    7.623
clock tree buffers                   902     2.354     2.964      0.000    5.319
SRAM clock buffers                   16      0.094     0.124      0.000    0.218
clock gates                          97      0.255     0.026      0.000    0.280
logic                                18,093  1.414     3.311      0.002    4.727
repair buffers                       5,287   0.339     1.839      0.001    2.179
port buffers                         107     0.029     0.024      0.000    0.053
hold buffers                         966     0.177     0.067      0.000    0.245
spare flops                          170     0.734     0.000      0.000    0.734
spare gates, ties, scan port cells   3,077   0.000     0.000      0.000    0.000
antenna diodes and fill              25,138  0.000     0.000      0.000    0.000
total                                58,444  25.885    9.943      0.012    35.840
===================================  ======  ========  =========  =======  ======

The SRAM clock buffers (a trunk buffer beside a tree cell and a buffer beside
the SRAM's clock pins, for each bank) are not part of the 902 tree buffers.
The repair buffers split by kind as follows. Their own power is only their
internal power. The rest is that of the nets that they drive, which remain
when a repeater goes.

=====================  ======  ========  ==============
repair buffers         cells   internal  total
=====================  ======  ========  ==============
slew (``load_slew``)   2,538   0.109     0.673
fanout                 1,009   0.115     0.636
rebuffer               1,299   0.043     0.405
output                 209     0.038     0.268
max_cap                232     0.035     0.198
=====================  ======  ========  ==============

``clk_core`` has 4,607 register clock pins, 2,950 of them behind the 97
clock gates, and 16 SRAM clock pins. The tree builder made 875 buffers for
it, 715 of them leaves, and estimated 112.5 mm of wire. Routed, the tree's
nets are 127.2 mm long, 6.0 mm of it on the SRAM clock nets.

================================  =====  ========  =====================
``clk_core`` tree buffers         cells  internal  total with their nets
================================  =====  ========  =====================
ungated leaves                    234    1.285     2.863
leaves behind clock gates         481    0.503     1.076
upper levels, ungated             78     0.315     0.788
upper levels behind clock gates   82     0.205     0.513
================================  =====  ========  =====================

The 234 ungated leaves are 177 ``buf_4`` (0.692 mW internal), 38 ``buf_8``
(0.298 mW) and 19 ``buf_16`` (0.295 mW). The 160 buffers above the leaves
take 1.301 mW. ``clk_ring``'s 27 buffers take 0.078 mW.

Enable registers
~~~~~~~~~~~~~~~~

Synthesis keeps a register with a load enable as a ``$_DFFE_`` cell, and the
scan flop that replaces it takes the enable as a multiplexer of its own Q
ahead of D. The script finds them by the ``$_DFFE_`` in the instance name,
which the synthesis register record shows too, and confirms each by tracing
D back through at most two gates (repeaters aside) to the flop's own Q. Of
the 366 such registers, 298 are on ``clk_core`` (1.281 mW) and 68 on
``clk_ring``. All 298 hang on ungated leaves, so they clock every cycle
whether they load or not. One of them, ``u_regs.discard_heads_q[14]``,
shows no Q loop within two gates, and one plain register,
``u_regs.status_reserved_q``, does show one.

The words fall in two groups by how often they change on the workload:

============================================  =========  ===============  =====
words                                         registers  busiest bit      total
                                                         changes in       (mW)
============================================  =========  ===============  =====
``u_regs.drop_*``, ``u_regs.discard_*``       110        no cycle         0.506
``u_regs.last_head_q``, ``last_head_high_q``  64         0.69% of cycles  0.244
``u_input.context_*`` but the two below       72         2.54% of cycles  0.285
``u_ring_bridge.answer_*``                    33         0.10% of cycles  0.148
rarely loading words, all                     279        2.54% of cycles  1.183
``context_position_q``, ``context_pass_q``    19         89% of cycles    0.098
============================================  =========  ===============  =====

The 279 registers of the rarely loading words are the ones that clock gating
pays for. ``context_position_q`` and ``context_pass_q`` load on nearly every
data beat, so a gate would save them little and cost its own clock.

Fixed floor
~~~~~~~~~~~

What no layout lever can move without an RTL change:

===================================================  ======
part                                                 mW
===================================================  ======
SRAMs                                                7.623
functional flops, less the 279 rarely loading ones   13.279
spare flops                                          0.734
clock gates                                          0.280
SRAM clock buffers                                   0.218
the flops' clock pins on the tree                    0.964
floor                                                23.098
===================================================  ======

The flops' clock pins are 1,378 ungated pins (after clock gating of the
rarely loading words) of 2.938 fF, 4.05 pF at 0.1527 mW/pF (0.618 mW), and
the 2,950 gated pins' share of their leaves' switching, 0.573 mW x 8.67 pF
of pins / 14.35 pF in all (0.346 mW). The other 12.74 mW is open to the
levers below.

Clock gating of the enable registers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Synthesis of ``lp`` puts a clock gate (``sg13g2_slgcp_1``, with ``scan_en``
as its test enable, as ``harq_clock_gate`` has it) ahead of each enable word
of at least eight bits. Eight is the least group size because the rarely
loading words above are 8 bits or wider but for six flags of 1 to 6 bits
(11 registers, 0.05 mW), which a gate of their own would cost about as much
as it saves. The prediction takes all 279 rarely loading registers as gated:

===================================================  ===================================  =======
item                                                 arithmetic                           mW
===================================================  ===================================  =======
the registers' own power                             1.183 x (1 - 0.026)                  +1.152
their clock pins off the ungated leaves              279 x 2.938 fF = 0.820 pF x 0.1527   +0.125
half their share of ungated leaf wire                279 x 19.4 um / 2 = 2.70 mm,         +0.060
                                                     0.391 pF x 0.1527
new gates, at most 14                                14 x (2.63 uW + 4.98 fF x 0.1527)    -0.047
new gated leaves and their nets                      35 ``buf_2`` and 1.6 pF at 2.6%      -0.008
lever (a)                                                                                 1.282
===================================================  ===================================  =======

A gate's own power (2.63 uW) is the mean internal power of A0's 97 gates,
which clock every cycle. The leaf wire a sink (19.4 um) is A0's 34.9 mm of
ungated leaf wire over its 1,806 sinks. Only half of it is counted, because
the new gated leaves need wire of their own to the same registers.

Synthesis gates an enable only where it is timed with room to reach the gate
before the clock, and it placed 27 gates on 198 bits: ``last_head_q``, the
input stage's ``context_*_q``, the ring bridge's request and answer words and
the ring node's ``answer_addr_q``. The 110 registers of ``u_regs.drop_*`` and
``u_regs.discard_*`` (0.506 mW) keep their multiplexers, since their enables
come from ``head_dropped``, which the input stage decodes from the header in
the cycle itself. So the lever's reach is about 1.282 - 0.49 = 0.79 mW. The
registers that did get gates stay in the scan chains (the scan shift check
passes every chain of ``lp``), the new gates' enables are timed by
sign-off's gating check, and the placed netlist of ``lp`` is proved equal to
the RTL with the gates in it.

Synthesis takes no enable of a register whose clear lies behind a path
exception or is timed to two clocks, and every clear in the design comes
through the reset bypass, from the reset ports under a max-delay exception
and from ``scan_mode``, which the constraints time to both clocks. So the
synthesis of ``lp`` reads a copy of the flow constraints without the resets'
max delay and without ``scan_mode``'s ``clk_ring`` budget. With the whole
constraints it gated only the 29 bits of the ring bridge's request registers,
which have no reset. Layout and sign-off read the constraints whole.

Clock tree built for power
~~~~~~~~~~~~~~~~~~~~~~~~~~

The tree keeps sign-off's bars of eight loads a driver and 150 ps of clock
slew at the typical corner. Its leaves already drive 7.7 sinks each, so it
saves by the size of its buffers, the number of its levels and the length of
its trunk wire, not by larger clusters. The leaves of ``lp`` aim at 180 ps at
the slow corner, and the tree stage fails if any clock pin has more than
130 ps at the typical corner (``flow/tree_check.tcl``, 20 ps inside
sign-off's bar for the routes to come). On A0's leaf loads a ``buf_2`` meets
130 ps at the typical corner on 200 of the 234 ungated leaves and 180 ps at
the slow corner (with 12% more wire capacitance) on 188, so the prediction
takes 80% of leaves as ``buf_2`` and the rest as ``buf_4``. After lever (a)
the ungated leaves serve 1,806 - 279 + 14 = 1,541 sinks, 200 leaves at A0's
7.7 sinks a leaf.

===================================================  =========================================  =======
item                                                 arithmetic                                 mW
===================================================  =========================================  =======
ungated leaves                                       1.285 - 200 x 2 x (0.8 x 9.9 + 0.2 x       +0.795
                                                     18.2) fJ x 106.01 MHz = 1.285 - 0.490
leaf inputs on the upper nets                        (1.305 pF - 200 x 2.836 fF) x 0.1527       +0.113
gated leaves, 80% to ``buf_2``                       0.8 x (0.281 x 0.46 + 0.161 x 0.73 +       +0.208
                                                     0.018 x 0.86)
upper levels, one level and one size less            0.315 / 2                                  +0.158
upper wire, 10% less                                 1.47 mm x 0.1448 fF/um x 0.1527            +0.033
flops' clock pins at slower edges                    0.5% of the ungated flops' 7.1 mW          -0.036
lever (b)                                                                                       1.271
===================================================  =========================================  =======

A flop's clock-pin energy is flat within 3% from 20 to 330 ps of slew in the
typical Liberty (20.8 to 21.5 fJ a cycle), so slower leaf edges cost little.
The tree of ``lp`` is built of two- to eight-fold buffers and inverters. A
sixteen-fold cell at a leaf takes 72 fJ an edge against 10 for a two-fold
one, and with the slew aim alone the tree builder still put 13 of them and
16 eight-fold cells on ungated leaves (0.70 mW, run ``lp-1``). A0's
wide-wire rule on the trunks keeps the default widths and doubles the
spacing, so it removes no capacitance and stays as it is.

The SRAM lead
~~~~~~~~~~~~~

A0's SRAM clock pins lead the registers' mean by 0.53 to 0.55 ns at the slow
corner (run ``clocks-1``), from taps on level-1 and level-2 nets of the tree
up to 1,626 um away. A tree of smaller cells has a different shape, and its
upper nets need not be where the far banks are, nor early enough: with the
tree of the last paragraph, taps limited to its two upper levels found no
net at all for bank 0, and with a leaf aim of 0.20 ns none for bank 4 (run
``lp-levers``). In ``lp`` the SRAM clock pins therefore hang on a branch of their
own: a buffer beside the tree's root cell, on the clock port's net, feeds the
eight banks' trunk buffers, and each trunk feeds the buffer beside its
bank's clock pins. The clock-tree stage fails if the SRAM pins' mean lead at
the slow corner falls below the 0.5 ns of this specification, or any pin's
below 0.42 ns, the least that A0 has (registers' mean 1.679 ns, latest SRAM
pin 1.257 ns, run ``clocks-1``). The stage records each bank's lead and the
hold into the SRAMs at both corners (``reports/tree_record.txt``,
``reports/sram_clocks.txt``). In ``lp`` the lead is 0.824 to 1.017 ns at the
slow corner (mean 0.926) and the hold into the SRAMs +0.303 ns at slow and
+0.078 ns at fast, both at placement. The longer lead also helps the SRAM
read paths: setup at the slow corner rises from +0.795 ns (A0) to +1.241 ns
in the flow's final timing, the read of bank 3 being the worst path of both.

Repeaters
~~~~~~~~~

Repair adds buffers where a net breaks the Liberty's limits less the flow's
20% margin: 2.507 ns of slew at any input (2.0 ns with the margin) and
0.3 pF on a one-fold output (0.24 pF, about 1.4 mm of signal wire). The
margin covers sign-off's slow corner, which extracts 12% more wire
capacitance. Of the 2,538 slew buffers, 571 are on ``scan_en`` and 698 on
the core reset net behind the reset synchronizer. Both nets switch in under
0.1% of cycles on the workload, so those buffers draw no dynamic power.
169 carry scan links alone (0.063 mW). The other 1,100 are on functional
nets (0.609 mW), mostly register outputs and one-fold logic that cross the
channel. 221 of the 232 max_cap buffers are on functional nets too
(0.152 mW).

A repeater that goes leaves its output net to its driver, so it saves only
its own internal power and its input pin. For every functional slew and
max_cap buffer that is 0.091 + 0.022 + 0.032 + 0.007 = 0.152 mW. A margin
of 12%, just what sign-off's extraction needs, would drop the buffers of the
nets that lie between 80% and 88% of a limit. The prediction takes one third
of them, 0.05 mW.

Hold repair
~~~~~~~~~~~

Hold repair placed 966 cells in 641 strings: 391 single cells and 250
strings of two to five. 169 strings end at a scan input and 109 at a
register's D. In the typical Liberty a ``buf_1`` costs about 0.050 fJ per ps
of delay and a ``dlygate4sd3`` the same, so one delay cell in place of a
string saves the nets between its cells, not the cells' own energy. Those
are 325 of the 575 nets in strings, 325/575 of the strings' 0.035 mW of
switching, 0.02 mW. Hold repair of ``lp`` pads with delay cells alone, with
A0's margins (0.1 ns, 0.35 ns into the SRAMs).

Downsizing
~~~~~~~~~~

Synthesis and repair left few cells above one-fold strength: 91 logic cells
and 830 repair buffers. Taking all of them to one-fold would save
0.029 mW of internal power and 0.012 mW in their input pins. A0 has
+0.740 ns of setup slack at the slow corner by sign-off, and downsizing
would stop at 0.3 ns so that the metal-only changes keep room. The
prediction takes 0.03 mW.

Predicted and measured savings
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The flow's own power estimate (``make power-estimate``) runs the workload on
a stage's netlist and prices it at the typical corner with the stage's
wires. On A0's routed layout it reads 35.396 mW against sign-off's
35.840 mW, 1.2% low, and its tree stage reads 35.180 mW (run
``power-estimate-1``). So the levers must predict at least
1.84 + 0.36 = 2.20 mW, and they predict 2.65 mW.

Each lever was built alone on top of the ones before it and measured by
sign-off's ``power_mw`` on the routed layout (``signoff run --only power``),
and by the flow's estimate at the tree stage. Levers (c) and (e) were tried
on the routed layout and cost power instead (the estimate rose by 0.03 and
0.13 mW, within the noise of a new placement), so ``lp`` leaves them out.

====================================  =========  ===============  ===============  ==============
lever                                 predicted  saved, sign-off  saved, estimate  run
                                                                  at the tree
                                                                  stage
====================================  =========  ===============  ===============  ==============
clock gating of the enable words (a)  1.282 mW   0.739 mW         0.605 mW         ``lp-gate``
clock tree built for power (b)        1.271 mW   1.399 mW         1.377 mW         ``lp-tree``
fewer repeaters (c)                   0.05 mW    not kept         -0.03 mW, final  ``lp-levers``
hold repair with delay cells (d)      0.02 mW    0.028 mW         -0.008 mW        ``lp-3``
downsizing (e)                        0.03 mW    not kept         -0.13 mW, final  ``lp-levers``
levers kept, (a), (b) and (d)         2.57 mW    2.166 mW         1.974 mW
``lp`` by sign-off's ``power_mw``     33.19 mW   33.674 mW
====================================  =========  ===============  ===============  ==============

Lever (a) measured 0.55 mW below its prediction because synthesis left the
drop and discard words ungated (0.49 mW of the prediction, above). The tree
did better than predicted in its leaves: the ungated ones fell from 2.863 to
2.065 mW and those behind clock gates from 1.076 to 0.642 mW (predicted
0.21 mW). Its upper levels did not get fewer. Cells of at most eight-fold
drive took up to nine levels (A0 eight) and 218 buffers above the leaves
(A0 160), and these saved 0.14 mW (from 1.301 to 1.158 mW) where the
prediction had 0.19 mW. ``lp`` draws 33.674 mW, 2.166 mW (6.0%) below A0 and
0.326 mW inside the goal of 34.0 mW.

By class, sign-off against sign-off (A0 of run ``release-6``, ``lp`` of run
``signoff-lp-1``, mW):

====================  ========  =========  ========  =========  =========
class                 A0 cells  A0 mW      lp cells  lp mW      change mW
====================  ========  =========  ========  =========  =========
functional flops      4,583     14.462     4,583     13.913     -0.549
SRAMs                 8         7.623      8         7.619      -0.004
clock tree buffers    902       5.319      961       3.932      -1.387
SRAM clock buffers    16        0.218      17        0.262      +0.043
clock gates           97        0.280      124       0.327      +0.046
logic                 18,093    4.727      18,241    4.725      -0.002
repair buffers        5,287     2.179      5,237     1.993      -0.187
port buffers          107       0.053      107       0.055      +0.002
hold cells            966       0.245      462       0.127      -0.118
spare flops           170       0.734      166       0.721      -0.013
total                           35.840               33.674     -2.166
====================  ========  =========  ========  =========  =========

The repair buffers fell by 0.19 mW without a lever of their own, because the
new placement needed fewer fanout and slew buffers, and the hold cells by
0.12 mW, of which 0.03 mW is lever (d) and the rest the longer SRAM lead,
which leaves the SRAM inputs less to pad. ``lp`` has 166 spare clusters
against A0's 170, four fewer on ``clk_ring`` in the ring node's rows, and the
same spare kinds and share (3.06%).

Savings that need an RTL change
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

These are out of reach of ``lp`` and are listed for a later revision of the
RTL, each estimated from the same table:

- The drop and discard words of the register block. Their enables come
  from ``head_dropped`` late in the cycle, so synthesis leaves them ungated.
  Registering the drop decision one cycle (the register block reads it only
  for its own records) would let all 110 registers take a gate, 0.49 mW.
- SRAM reads of words that an overwrite covers whole. Each bank reads on
  28% to 30% of cycles, and sign-off charges 48.27 pJ a read at the
  probability of the memory enable times that of the read enable, 0.39 to
  0.45 mW a bank and 3.43 mW for the eight. The overwrite flag is set for
  30% of cycles, so dropping those reads would save about 1.0 mW. Note that
  sign-off takes the two enables, which are one signal, as independent, so a
  read costs about 3.5 times what the table charges, and the real saving is
  larger.
- Pipeline registers that clock in idle cycles. 1,212 plain registers hang on
  ungated ``clk_core`` leaves, 6.29 mW of internal power. ``llr_valid`` is
  low in 9.7% of cycles, so a gate that stops them in idle cycles would save
  up to 0.61 mW, less its own power.
- The spare flops' clock. The 170 spares take 0.734 mW, and the 147 on
  ``clk_core`` load its ungated leaves with 0.43 pF (0.066 mW). Spares must
  hang on ungated leaves to serve a later revision, so only a change of that
  plan could stop their clock, 0.80 mW.

SRAM power by access count
~~~~~~~~~~~~~~~~~~~~~~~~~~

Sign-off's ``power_mw`` weighs each state of an SRAM port's enables by the
product of the enables' duties. The bank wrapper drives both enables of a
port from one signal, so a read on p of the cycles is priced at about p², and
the SRAM rows above read about a third of the workload's SRAM power. The
goals stay on sign-off's ``power_mw``, and the item is open as a fault of the
command. The SRAMs' own power comes from a count instead: ``make sram-power``
runs the workload on the routed netlist as sign-off's activity run does, with
its end time and output beats required to equal sign-off's, counts every
macro's rising and falling clock edges in each state of ``{MEN, WEN, REN}``,
and prices each state with the energy of the macro's typical Liberty
(48.27 pJ a read edge, 58.92 pJ a write edge, no falling-edge energy). Each
macro's counted power is that, plus the Liberty's leakage (0.638 uW), plus
the rest of its sign-off row (the other pins and the read-data wires,
0.04 mW a macro), which keeps sign-off's pricing. The check fails on a
missing or empty count, an uncounted macro, a state that the Liberty prices
and the count lacks or the reverse, an energy it cannot read, a workload time
of zero and a workload other than sign-off's.

A0's banks write on 26.0% to 28.3% of the cycles and read on 27.8% to 29.9%,
each rate within 0.0001 of sign-off's duty of the port's memory enable, so
the activity is the same and only the pricing differs. A0 and ``lp`` with
the counted SRAMs (``power_mw`` of runs ``release-6`` and ``signoff-lp-1``,
counts of run ``sram-power-1``, mW):

==============================  ========  ========  ==========  ==========
class                           A0        lp        A0 counted  lp counted
==============================  ========  ========  ==========  ==========
SRAMs                           7.623     7.619     25.774      25.770
every other class               28.217    26.055    28.217      26.055
total                           35.840    33.674    53.991      51.825
==============================  ========  ========  ==========  ==========

The other classes are those of the tables above. ``lp`` has A0's SRAM
accesses, so its saving of 2.166 mW is the same on both totals: 6.0% of
sign-off's figure and 4.0% of the counted one. The drop on each rail at the
counted power, with sign-off's activity on every other pin, stays below 0.2%
(integration notes, power and supply).

Derivative m512
---------------

The derivative ``harq_combiner_m512`` is the frozen A0 design with the bank
wrapper replaced: each bank is built from two ``RM_IHPSG13_2P_512x32_c2_bm_bist``
macros (685.49 x 219.77 um), and only the half that holds the row is
enabled. The function, register map, ports, port budgets and the latency of
eight cycles do not change, and every target of A0 holds but the outline and
the macros. It is laid out with ``lp``'s power settings (``MEMORY=m512``,
built in ``build/m512``). At the typical corner a 512-word macro takes
36.01 pJ a read and 42.32 pJ a write against 48.27 and 58.92 pJ, and at the
slow corner it reads in 6.58 ns against 7.41 ns.

Bank wrapper
~~~~~~~~~~~~

``rtl/m512/harq_sram_bank.sv`` keeps A0's module name, ports and behaviour.
``u_sram_lo`` holds rows 0 to 511 and ``u_sram_hi`` rows 512 to 1023, each at
``row[8:0]``. Each half's enables are the wrapper's enable and the half's
value of row bit 9, driven as A0's wrapper drives its macro: memory enable
and write enable from one signal on port A, memory enable and read enable
from one signal on port B, whole-word writes, BIST inputs held off and
``A_DLY`` and ``B_DLY`` tied to 1. The read data comes from the half that was
read, through a two-way multiplexer whose select is row bit 9 registered at
the read edge. The select register loads only on a read, because each macro
holds its output until its next read and the bank may use the word after
idle cycles. It has no reset (the wrapper has none) and stands in a scan
chain like every other flop, one per bank. The derivative's design file
``design_m512.json`` is A0's with this wrapper and macro, and
``tb/m512/sram_model.sv`` models the 512-word macro from its datasheet and
stops a run on a read and a write of one address at one edge, as A0's
model does.

The locked testbench runs unchanged on the derivative. Its directed
forwarding cases use low rows only, so the wrapper has a testbench of its own
(``tb/m512/harq_sram_bank_tb.sv``, ``make test-m512-bank``, in CI) with a
1,024-word reference: rows 511 and 512, 0 and 1023, a read of one half while
the other is written at the same row offset, 1, 2 and 5 idle cycles between a
read and the use of its data, alternating halves, and the conflict stop in
each half. It fails on a wrapper whose select takes the unregistered row bit,
one whose select loads on every edge, one with the halves' write enables
swapped and one that reads both halves (``make m512-bank-selftest``).

Size and outline
~~~~~~~~~~~~~~~~

Synthesis of the derivative gives 25,124 cells (``lp``: 24,513), 4,591 of
them registers: the wrapper adds eight select registers and 256 multiplexer
bits. Sign-off's size check counts 23,625 cells against the plan of about
24,800. The outline follows from 53% starting utilization, as A0's did:

==============================  =================================================
item                            derivation
==============================  =================================================
SRAMs                           16 x 685.49 x 219.77 um = 2.410 mm²
core area                       (0.420 mm² cells + 0.020 mm² spares + 2.410 mm²
                                SRAMs) / 0.53 = 5.38 mm²
core                            3279.36 x 1640.52 um at 2:1, on the row and
                                site grid
die                             core + 10.08 um west and east + 11.34 um south
                                and north = 3299.52 x 1663.20 um,
                                5,487,762 um² (at most 5,600,000)
macro rows                      4 x 685.49 + 3 gaps of 80 um = 2,982 um wide
end columns                     (3279.36 - 2982) / 2 = 148.3 um at each end, of
                                which 123.4 um beside the macros hold rows
macro block height              4 x 219.77 + 2 channels of 120.96 um + 20 um
                                between N2 and S1 = 1,141 um
bands without rows              (1640.52 - 1141) / 2 = 249.5 um, north and south
rows                            98.28 um in each channel across the core, and
                                483.84 um between the channels in each end
                                column: 0.644 + 0.119 = 0.764 mm²
==============================  =================================================

Floorplan
~~~~~~~~~

The sixteen macros stand in four rows of four, north to south N1 (R0, pins
facing south), N2 (MX, pins facing north), S1 (R0) and S2 (MX). N1 and N2 face
each other across the north channel, S1 and S2 across the south channel, and
N2 and S1 stand back to back. Bank b holds its halves in column b mod 4 of one
channel, banks 0 to 3 in the north channel and 4 to 7 in the south, its low
half in the upper row and its high half in the lower one, and its logic lies
in the channel between the two pin edges. The floorplan places each macro by
a query on its bank and half. The input stage, channel table and ring node
lie in the west end column between the channels and feed both, and the output
stage gathers from both in the east end column.

Each channel holds one bank a column where A0's holds two, and carries four
banks' buses, so it is half as high as A0's: 26 rows of 98.28 um, 120.96 um
between the pin edges. At placement its cells fill 74.2% of the rows (A0
69.7%). A channel of 31 rows (117.18 um) was tried and kept the timing but
took 204 spare sites and 0.18 mW more (run ``m512-1``).

Between the channels the only vertical routes are the gaps between the macro
columns and the end columns, since the SRAMs block Metal1 to Metal4. With
A0's 40 um gaps, global routing missed about 6,000 tracks in the three gaps
between N2 and S1, where 395 nets of the steering, position, tag and output
units pass between the two channels' banks; with 80 um gaps it ends with 3
tracks over (run ``m512-1``). The congestion map of the global routes gives
each region's demand (``make MEMORY=m512 congestion-map``).

Pins
~~~~

The pins keep A0's edges, order and spacing: the derivative's pin table
(``reports/pins.csv`` of its floorplan) is A0's, with the LLR pins on the
west edge and the output pins on the east edge moved to the middle between
the channels, where the input and output stages lie, the ring pins on the
north edge above the west end column, and the clocks, resets and scan pins on
the south edge moved with their corridor (an end column or the gap between
two columns).

Spare cells
~~~~~~~~~~~

The spares are A0's kinds. The gates and the ``clk_core`` flops are each
within 60 um of every row point, and the ``clk_ring`` flops, as in A0, of the
ring node's rows alone: the farthest row point is 3,183.0 um from one (run
``spares-4``), a miss that is open. The lattice
takes two staggered lines along each channel's 98.28 um strip (76 sites a
channel) and one column down each end column's 483.84 um strip (16 sites
each), 184 sites with two more to fill gaps: 186 gate clusters, and 31 flops
on ``clk_ring`` in the ring node's rows, 217 spare flops in all. They take
3.76% of the routed cell area against the goal of about 2% (A0 3.06%; 4.44%
of the cells at the spare stage), since two channels of half the height need
as many lines as one of full height, and the end columns add their own. The spare flops draw
0.915 mW on their ungated leaves (``lp`` 0.721 mW for 166).

Clocking
~~~~~~~~

The 32 SRAM clock pins hang on a branch of their own from the clock port, as
in ``lp``: a buffer beside the tree's root cell drives eight trunk buffers,
one a bank, and each trunk drives one buffer in the channel between the
bank's halves, amid its four clock pins. The lead floors are ``lp``'s: a mean
of 0.5 ns and 0.42 ns at each pin at the slow corner. The 512-word macro needs
up to 0.95 ns of hold on its inputs at the slow corner and reads in 6.58 ns,
so the lead relieves hold and costs the address paths, which have over 2 ns
to spare. Before the tree was built the branch was expected at 0.3 ns, each
trunk 0.2 ns and each leaf 0.35 ns, so the SRAM pins at about 0.85 ns against
the registers' 1.7 to 2.3 ns: a lead of 0.9 to 1.4 ns. The tree stage
measured 1.24 to 1.57 ns at the slow corner (mean 1.41 ns) and the hold into
the SRAMs +0.608 ns at slow and +0.188 ns at fast (run ``m512-1``). On the
routed layout the clocks report gives a mean lead of 1.511 ns at slow and
0.650 ns at fast (SRAM pins at 0.647 to 0.856 ns and 0.284 to 0.422 ns), and
the timer agrees within 0.03 ns.

The tree builder groups the clock gates of banks in both channels under one
leaf, up to 600 um away, and these gates' clock pins reached 140 to 250 ps at
the typical corner, over the tree stage's 130 ps. The derivative's tree
therefore bounds a sink cluster to 150 um and puts a buffer at least every
500 um, which keeps every clock pin within 114.5 ps at the typical corner
and costs depth: 20 levels and a mean latency of 2.27 ns at the slow corner.

The read path
~~~~~~~~~~~~~

The multiplexer stands at the read half's pins, and its output crosses the
channel to the bank's read register. At the slow corner, on the worst bank
(3, high half) with sign-off's extraction: the SRAM pin at 0.867 ns, access
6.85 ns with 21 fF on the read-data pin (the macro's limit is 64 fF), the
multiplexer 1.37 ns into 97 fF of wire across the channel, arriving at
9.09 ns against a read register clocked at 11.63 ns, +1.88 ns of slack
(path classes of run ``m512-1``).

Power
~~~~~

The derivative must draw at most 28.0 mW without its SRAMs by sign-off
(``power_mw - macro_power_mw``), 1.94 mW above ``lp``'s 26.06 mW, and at most
19.5 mW for its SRAMs counted from the workload's accesses. Sign-off's
``power_mw`` itself is recorded without a goal, because each half's enables
run at about half of A0's probability, so that more than half of its drop in
the SRAM rows is pricing, not power (SRAM power by access count).

No class was predicted in writing before the first layout. The spare flops
were estimated from its floorplan (217 flops at ``lp``'s 4.34 uW each), and
the other classes are measured against ``lp`` by sign-off (run ``m512-1``,
mW):

===========================  ==============================================  =========  =========
class                        reason                                          estimated  measured
===========================  ==============================================  =========  =========
spare flops                  217 against 166                                 +0.221     +0.194
SRAM clock buffers           32 clock pins on 8 trunks and 8 leaf buffers    -          +0.078
clock tree                   the same sinks over two channels and a larger   -          +0.735
                             die
repair buffers               the steering buses reach banks in both          -          +1.212
                             channels
logic and registers          the wrapper's multiplexers and selects          -          +0.403
other classes                                                                -          -0.016
without the SRAMs                                                            -          +2.606
===========================  ==============================================  =========  =========

The derivative draws 28.661 mW without its SRAMs, 0.661 mW over the goal,
which stays open. The tree and the repair buffers, which carry the long
buses between the west end and the banks of both channels and across the
gaps between them, take 1.95 mW above ``lp`` of the 2.61. Four
further layouts were measured, each from a cause read in the one before, and
none came closer (run ``m512-power``): a tree without the 500 um buffer
spacing, with each far clock gate on a buffer of its own (29.200 mW: the
gate buffers and the hold cells that the new skew needed cost more than the
0.15 mW that the tree saved); the output stage's registers held to the east
end column beside their pins (29.382 mW: the output buffers saved 0.11 mW and
the rebuffering of the longer bank paths cost 0.34 mW); channels of 31 rows
(28.842 mW); and the buffer spacing without the cluster bound (29.466 mW). A
placement density of 0.8, a leaf slew aim of 220 ps and a spacing of 650 um
left clock-gate pins at 144, 155 and 169 ps at the typical corner, over the
tree stage's bar, and were not routed; nor was a tree without the spacing
held to sign-off's own 150 ps, which left 246.5 ps. The placer's routability
target, from 0.7 to 2.0, moved the figure between 28.272 and 28.972 mW with
no trend: that spread of 0.7 mW is the noise of a new placement, and no
placement reached 28.0 mW. The levers on the placed cells and on the pricing
of power came no closer either (run ``m512-power-2``): power recovery by
sizing on the global routes, with the margin that sign-off's extraction
needs, took 0.056 mW (28.605 mW), the logic being nearly all of the smallest
sizes; slack spent for area and power (28.800 mW) and power priced in
placement and repair on random inputs (29.059 mW, and 29.032 mW with the
registers lined up for their clock) moved power into slew and fanout buffers
and the tree; and sink clusters of 250 um in place of 150 lengthened the
leaves (29.232 mW). The workload itself can't price the placement, since
the power test plays at most 2,048 cycles from the start of a trace and the
workload's ring configuration takes its first 2,270.
