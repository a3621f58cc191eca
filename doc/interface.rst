Interface
=========

The engine multiplies a tANS-coded INT4 weight matrix by four tokens of
INT8 activations. Coded weights arrive on the weight stream, activations on
the activation stream and BF16 scales on the scale stream. FP32 partial sums
leave on the result stream. A register ring on its own clock reads the
engine's counters, and a 288-bit reduction-ring segment passes through the
block on the core clock. This chapter gives everything that is visible at the
ports. Sizes are given for ``LANES`` = 8; the rule for other values is stated
where it differs.

Ports
-----

All streams follow AXI4-Stream handshake rules: a transfer happens on a rising
edge of ``core_clk`` at which both valid and ready are high, valid never waits
for ready, and data is held while valid is high and ready is low.

.. list-table::
   :header-rows: 1
   :widths: 22 6 10 62

   * - Port
     - Dir
     - Clock
     - Function
   * - ``core_clk``
     - in
     -
     - Core clock, 941 ps
   * - ``core_rst_n``
     - in
     - async
     - Core reset, active low
   * - ``cfg_clk``
     - in
     -
     - Register ring clock, 5 ns, asynchronous to ``core_clk``
   * - ``cfg_rst_n``
     - in
     - async
     - Register ring reset, active low
   * - ``wgt_tdata[127:0]``
     - in
     - core
     - Weight stream data (records below)
   * - ``wgt_tvalid``, ``wgt_tlast``
     - in
     - core
     - Weight stream valid, last beat of a record
   * - ``wgt_tready``
     - out
     - core
     - Weight stream ready
   * - ``scl_data[31:0]``
     - in
     - core
     - Two BF16 scales, the first in bits 15:0
   * - ``scl_valid``
     - in
     - core
     - Scale beat valid
   * - ``scl_ready``
     - out
     - core
     - Scale beat ready
   * - ``act_tdata[31:0]``
     - in
     - core
     - One activation column, token *t* in bits 8t+7:8t, INT8
   * - ``act_tvalid``, ``act_tlast``
     - in
     - core
     - Activation valid, last column of a bank
   * - ``act_tready``
     - out
     - core
     - Activation ready
   * - ``psum_tdata[31:0]``
     - out
     - core
     - FP32 partial sum
   * - ``psum_tuser[4:0]``
     - out
     - core
     - Row (bits 4:2) and token (bits 1:0) of the partial sum
   * - ``psum_tvalid``, ``psum_tlast``
     - out
     - core
     - Result valid, last result of a tile
   * - ``psum_tready``
     - in
     - core
     - Result ready
   * - ``ring_in[287:0]``
     - in
     - core
     - Reduction-ring segment input
   * - ``ring_out[287:0]``
     - out
     - core
     - ``ring_in`` delayed by exactly two ``core_clk`` cycles
   * - ``cfg_in_valid``, ``cfg_in_data[47:0]``
     - in
     - cfg
     - Register ring frame in
   * - ``cfg_out_valid``, ``cfg_out_data[47:0]``
     - out
     - cfg
     - Register ring frame out
   * - ``scan_in[15:0]``, ``scan_out[15:0]``
     - in, out
     - core, cfg
     - Scan chain ends
   * - ``scan_en``
     - in
     -
     - Scan shift enable, 0 in functional mode
   * - ``test_mode``
     - in
     -
     - 1 during scan test, 0 in functional mode

Every stream port has a register on the engine's side of the boundary. Ready
and valid outputs come straight from registers. ``core_clk`` and ``cfg_clk``
may run at any ratio of periods.

Work unit
---------

A tile is ``LANES`` rows by 256 columns of INT4 weights. Lane *i* decodes row
*i* of the tile, one weight per cycle in column order. Column *c* of the
tile's weights is multiplied by column *c* of the activation bank that the
tile names. The 32-column groups *g* = 0 to 7 (columns 32g to 32g+31) each
have their own BF16 scale for every row. For each row *r* and token *t* the
result is

.. math::

   P_{r,t} = \mathrm{fadd}(\ldots\mathrm{fadd}(\mathrm{fadd}(+0, \mathrm{fmul}(S_{r,0}, s_{r,0})), \mathrm{fmul}(S_{r,1}, s_{r,1})) \ldots, \mathrm{fmul}(S_{r,7}, s_{r,7}))

where :math:`S_{r,g} = \sum_{c \in g} w_{r,c}\, a_{c,t}` is the exact integer
group sum, :math:`s_{r,g}` the group's scale, fmul the product of the integer
and the BF16 value rounded to FP32, and fadd an FP32 addition. Both are
described under Arithmetic below. The groups are added in order 0 to 7.

Weight stream
-------------

The weight stream carries records. Each record starts with a header beat,
and ``wgt_tlast`` is high on its last beat. Bits 3:0 of the header give the
record type. ``wgt_tready`` is high at idle.

.. list-table::
   :header-rows: 1
   :widths: 15 20 65

   * - Type
     - Record
     - Beats
   * - 1
     - table record
     - header, then 64 table beats
   * - 2
     - tile record
     - header, state beat, then ceil(*N*/8) refill beats
   * - other
     - none
     - the beat and every beat up to and including the next ``wgt_tlast``
       are dropped, and the ``record_type`` error bit is set

Table record
~~~~~~~~~~~~

The header beat holds only the type, and ``wgt_tlast`` must be high on the
64th table beat only. Otherwise the ``wgt_last`` error bit is set and the
record still ends after 64 table beats. Table beat *k* (0 to 63) carries table
words 4k to 4k+3, word 4k+j in bits 32j+31:32j. Every lane's table receives
the same 256 words. A table word holds two decode tables, tensor 0 in bits
15:0 and tensor 1 in bits 31:16. Each half is one table entry:

.. list-table::
   :header-rows: 1

   * - Bits of the entry
     - Field
   * - 3:0
     - symbol, the INT4 weight in two's complement
   * - 7:4
     - bit count *n*, 0 to 8
   * - 15:8
     - next-state base *b*

An entry with a bit count above 8 is outside the format and its result is not
specified, but the engine reports it. Each tensor has a table flag, written
with the tables. A table record sets tensor 0's flag if any of the 256 words
that it writes has a bit count above 8 in bits 7:4, and tensor 1's flag if any
has one in bits 23:20, and clears the flag otherwise. The flags follow the
words that the engine writes, so after a ``wgt_last`` error the beats taken as
table beats count, whatever the host meant them to be. Like the tables, the
flags have no reset and are kept through a core reset. They are unspecified
before the first table record and after a table record that a reset cut short,
and so is the ``table_count`` bit of a tile that starts then. A tile starts in
the cycle in which the lanes load its initial states and tensor. Its step 0
follows in the next cycle unless the stall holds it back. When a tile starts
with its tensor's flag set, the ``table_count`` error bit is set. The tables
are still written as received, and the results of such a tile are not
specified, and it can also set ``refill_count``.

A table record is taken only between tiles: its first table word is
written after the last state update of every tile whose record came before
it, and the first tile after it starts only after its last word is written.
The weight stream accepts table beats at one beat every four cycles, after
up to two beats that its ingress register takes at once.

Tile record
~~~~~~~~~~~

Header beat of a tile record:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 3:0
     - type, 2
   * - 4
     - tensor: 0 decodes with bits 15:0 of the table words, 1 with bits 31:16
   * - 5
     - bank that holds the tile's activations
   * - 6
     - release: this tile is the last to use its bank
   * - 7
     - reserved, 0
   * - 19:8
     - *N*, the number of refill words in the record
   * - 127:20
     - reserved, 0

The state beat holds the two initial states of every lane: lane *i* finds
state A in bits 16i+7:16i and state B in bits 16i+15:16i+8. Bits above
16·``LANES`` are ignored.

The refill beats hold the *N* refill words of the tile in grant order, eight
words a beat, word *j* in beat floor(*j*/8) at bits 16(j mod 8)+15:16(j mod 8).
The unused words of the last beat are padding and are ignored. A record whose
``wgt_tlast`` is not on the beat that *N* gives sets the ``wgt_last`` error
bit. The engine then follows *N* and ignores ``wgt_tlast``.

Decoding and the refill rule
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each lane holds two 8-bit states and a bit buffer. State A decodes the even
columns and state B the odd columns. A decode step for column *c* with state
*x* reads entry *e* = T[*x*] of the tile's tensor, emits the weight
*e*.symbol, takes the *n* = *e*.count lowest bits *v* of the bit buffer,
shifts the buffer right by *n*, and sets the state to *e*.base + *v* (modulo
256).

The bit buffer is a little-endian bit stream: a refill word is appended above
the bits already held, so bit 0 of the first word of a lane is the first bit
that the lane consumes. The lane's words are the lane's bit stream cut into
16-bit pieces.

The order of refill words in the record follows from a fixed schedule that
does not depend on stalls. Each lane runs steps *k* = 0 to 256 of a tile.
Step 0 reads the first table entry and decodes nothing, and step *k* ≥ 1
decodes column *k*-1. With *h* the bits held at the start of a step (words
that arrived at earlier steps, less the bits consumed), and *f* = 1 if the
lane requested a word at the previous step:

* the bits available at step *k* are *h* + 16 *f*, and the step consumes the
  bit count of its column from them;
* at steps 0 to 255 the lane requests a word when *h* + 16 *f* < 24.

At step 0, *h* = 0 and *f* = 0. The words of a step are granted in lane order
(lane 0 first), and the steps follow each other, so word *j* of the record is
the *j*-th request of the tile counted over steps and then lanes. The rule
holds at least 8 bits at every step from step 1 on, so a step never waits for
a refill. A lane whose bit stream ends before its last request receives zero
words. The reference model's encoder writes records by this rule.

Throughput
~~~~~~~~~~

The lanes take step *k* only when the refill words received so far, less
those granted at earlier steps, number at least min(``LANES``, words of the
record not yet granted), which covers the step's grants. Step 256 waits for
no word. Otherwise they wait for more refill beats, so a
tile whose record has arrived only in part advances up to the first step at
which this fails. A record whose *N* differs from the number of requests that
the rule gives is outside the format, and the results of that tile and the
next are not specified (Records of the wrong length).

The lanes take a tile in 257 cycles (steps 0 to 256), of which 256 decode a
column. With its record, bank and scales available, and space for its
results, the next tile's step 0 follows the current tile's step 256 after at
most 2 cycles.

Records of the wrong length
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Let *R* be the number of words that the refill rule requests for a tile.
The engine takes the header, the state beat and ceil(*N*/8) refill beats of
every tile record, whatever *R* and ``wgt_tlast`` say, and never grants a
word beyond word *N*-1. From release 1.4 on it also keeps the stream in step
when *N* differs from *R*:

* *N* > *R*: after the tile's step 256, words *R* to *N*-1 are skipped,
  whether they are already in the window or still to arrive. Beats still to
  arrive are taken and dropped without waiting for window space, one a
  cycle while the host offers them. Beats of the next record that are
  already in the window are kept, so the next tile starts on its own first
  refill word, even where word *R* shares a beat with padding.
* *N* < *R*: requests beyond word *N*-1 get no word, and what the lanes
  then decode is not specified. The lanes are not stalled for the missing
  words, and the tile still ends after its 257 steps.

In both cases the ``refill_count`` error bit is set. Its event falls in the
cycle after the tile's step 256, and the results of the tile and of the
next tile are not specified. At most ceil(*N*/8) - ceil(*R*/8) beats are
dropped after step 256 (510 at *N* = 4095). At full rate the engine takes
one a cycle, the last of them at most that many cycles after step 256, and
the next record's header in the cycle after. Up to step 255 the lanes
count words beyond word *R* in the rule of Throughput, so a host that holds
those words back can hold back its tile there.

When every record holds exactly ceil(*N*/8) refill beats with
``wgt_tlast`` on the last, every tile after those two is right. The engine
counts beats by *N* alone, so a record that holds ceil(*N*/8) refill beats
with ``wgt_tlast`` on another beat only sets ``wgt_last`` and keeps the
stream in step. A record whose refill beats are not ceil(*N*/8), so that
``wgt_tlast`` ends it elsewhere than *N* does, sets ``wgt_last``, and host
and engine no longer agree where records start. Later tiles are then not
specified, and only a core reset brings the stream back. The engine can then
have written beats of other records into the tables, so after the core reset
the host starts again at a record boundary and sends a table record, and then
every tile is right.

Activation stream
-----------------

Each bank is loaded with 256 beats, column 0 first; ``act_tlast`` is high on
the 256th. A ``act_tlast`` on any other beat, or missing on the 256th, sets
the ``act_last`` error bit, and the load still ends after 256 beats. Loads go
to banks 0, 1, 0, 1 and so on, starting with bank 0 after reset.
``act_tready`` is low while the bank next in turn is not free. A bank is free
after reset, and again once the last column of a tile whose header set
*release* for it has been taken into the MAC pipeline in an advancing cycle.
A tile whose bank is still loading waits; its bank is ready once all 256 words
are written.

The bank that a tile header names is not checked against the load order. A
host that names the wrong bank receives results from whatever that bank
holds, and a tile that names a bank that never loads waits for ever.

Scale stream
------------

Each tile takes 8 · ``LANES`` scales, two a beat. Scale *i* is
numbered *i* = g · ``LANES`` + *r* for row *r* of group *g*, group 0 first,
and goes to bits 15:0 of beat floor(*i*/2) of the tile when *i* is even and
to bits 31:16 when it is odd. With 8 lanes a group is four beats, lane 2p in
bits 15:0 and lane 2p+1 in bits 31:16 of its beat *p*.

The scale FIFO holds three groups, and ``scl_ready`` is high while it has room for a beat. The drain needs a
group's scales when it starts on that group's sums and frees their entries
after the group's last sum, so scales can arrive at any time before then.

Result stream
-------------

After the last group of a tile, its ``LANES`` x 4 results leave in the order
row 0 token 0, row 0 token 1, ..., row 0 token 3, row 1 token 0, and so on.
``psum_tuser`` gives row and token, and ``psum_tlast`` is high on the last
result of the tile. Results of one tile leave before any of the next. Where a
tile's results are not specified, only their values are. It still gives
``LANES`` x 4 results in this order, with ``psum_tuser`` and ``psum_tlast``.
The
output buffer holds one tile's results. The engine stalls while the final
group of a tile would start draining before every result of the previous
tile has left.

Arithmetic
----------

The group sum *S* is an exact signed integer (at most 32,768 in magnitude).
fmul(*S*, *s*) is the exact product of *S* and the BF16 value *s* rounded to
FP32, and fadd(*p*, *q*) is the FP32 sum rounded to nearest, ties to even.
Both follow IEEE 754 binary32 with these changes:

* A subnormal input (a scale, or never a partial sum) counts as zero with its
  sign. A result whose magnitude before rounding is below 2\ :sup:`-126` is
  flushed to zero with its sign.
* Every NaN result is the canonical NaN, 0x7FC00000. A NaN scale gives NaN.
* An infinite scale times a non-zero sum gives infinity with the product's
  sign, and times a zero sum gives NaN. Infinities of opposite signs added
  give NaN.
* A zero product has the sign of the product (the sum 0 counts as +0). An
  exact zero sum of operands of opposite signs is +0, and -0 + -0 is -0.
* A result above the largest finite value after rounding is infinity with its
  sign.

Register ring
-------------

The register ring carries one frame per ``cfg_clk`` cycle. The node takes
the frame at ``cfg_in_*`` and puts it on ``cfg_out_*`` one ``cfg_clk`` cycle
later.

.. list-table::
   :header-rows: 1

   * - Bits of ``cfg_in_data``
     - Field
   * - 47
     - write: 1 for a write request, 0 for a read
   * - 46
     - response: 0 on a request, 1 once a node has answered
   * - 45:40
     - hop count
   * - 39:32
     - register address
   * - 31:0
     - data

For a valid frame the node does one of three things:

* response = 1: the frame passes unchanged;
* response = 0 and hop count ≠ 0: the frame passes with the hop count less
  one;
* response = 0 and hop count = 0: the node performs the access and passes the
  frame with response = 1. A read replaces the data with the register's
  value. A write stores the data and passes it unchanged. An address with no
  register reads 0, and a write to it or to a read-only register is
  ignored.

``cfg_out_valid`` follows ``cfg_in_valid`` one cycle later. When
``cfg_out_valid`` is low ``cfg_out_data`` is 0.

Registers
~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 10 18 8 12 52

   * - Address
     - Name
     - Access
     - Reset
     - Function
   * - 0x00
     - ``ID``
     - RO
     - 0x47454D56
     - Identifies the engine
   * - 0x01
     - ``PARAM``
     - RO
     - 0x48
     - Bits 3:0 give ``LANES`` (8), bits 7:4 ``REVISION`` (4), bits
       31:8 read 0
   * - 0x02
     - ``SCRATCH``
     - RW
     - 0
     - No effect on the engine
   * - 0x03
     - ``COMMAND``
     - WO
     - 0
     - Bit 0 SNAPSHOT, bit 1 CLEAR; reads 0
   * - 0x04
     - ``STATUS``
     - RO
     - 0
     - Bit 0 BUSY (a command is in flight), bit 1 SNAPPED (a snapshot is
       held)
   * - 0x10
     - ``CYCLES``
     - RO
     - 0
     - Snapshot of the busy-cycle counter
   * - 0x11
     - ``ADVANCE``
     - RO
     - 0
     - Snapshot of the advancing-cycle counter
   * - 0x12
     - ``TILES``
     - RO
     - 0
     - Snapshot of the count of tiles whose last result has left
   * - 0x13
     - ``STALL_WINDOW``
     - RO
     - 0
     - Snapshot: stalled cycles with too few refill words
   * - 0x14
     - ``STALL_BANK``
     - RO
     - 0
     - Snapshot: idle cycles in which the next tile, whose state beat has
       been taken, waits for its bank to be loaded
   * - 0x15
     - ``STALL_SCALE``
     - RO
     - 0
     - Snapshot: stalled cycles in which the drain waits for the scales of
       the group that it starts next
   * - 0x16
     - ``STALL_OUTPUT``
     - RO
     - 0
     - Snapshot: stalled cycles in which a tile's final group waits for
       space for its results
   * - 0x17
     - ``ERRORS``
     - RO
     - 0
     - Snapshot of the sticky error bits: bit 0 ``record_type``, bit 1
       ``wgt_last``, bit 2 ``act_last``, bit 3 ``table_count``, bit 4
       ``refill_count``

The counters are 32 bits wide, count in ``core_clk`` cycles and wrap. A cycle
is busy from the cycle after a tile starts to its step 256, a wait before
step 0 included, or while its group sums are still in the drain, or results
are in the output buffer. A cycle is
advancing when the lanes take a decode step (steps 1 to 256), so a tile adds
exactly 256 to ``ADVANCE``. A stalled cycle counts in every stall counter
whose condition holds in it. A tile starts only once its bank is loaded, so
a missing bank never stalls a tile in progress, and ``STALL_BANK`` counts the
idle cycles spent waiting for it.

``REVISION`` gives the release of the registers and error bits. It reads 4
from release 1.4 on and 2 in releases 1.2 and 1.3, and releases 1.0 and 1.1
read 0 in bits 7:4, so their ``PARAM`` reads 0x08. ``ERRORS`` bit 3
(``table_count``) exists from release 1.1 on and bit 4 (``refill_count``) from
release 1.4 on, but a block without a bit also reads 0 there. A host therefore
takes a 0 in ``table_count`` as a clean table only where ``REVISION`` is 2 or
more, and a 0 in ``refill_count`` as well-formed records only where
``REVISION`` is 4 or more. The ``PARAM`` value is returned only on a read that
the node answers (valid frame, response 0, hop count 0, read, address 0x01,
out of reset). A frame at 0x01 that passes the node keeps its data, and a
write to ``PARAM`` is ignored.

A write to ``COMMAND`` with bit 0 or bit 1 set starts a command, sets BUSY,
clears SNAPPED and crosses to ``core_clk``. A write with neither bit set does
nothing. In the one ``core_clk`` cycle in which the
command is applied, SNAPSHOT copies every counter and the error bits into
the snapshot registers, and CLEAR sets the counters and the error bits to 0.
With both bits the snapshot takes the values from before the clear. The
counter events of that cycle are lost in both cases, and with CLEAR its error
events are lost too. An error bit is sticky: once set, it stays set until a
CLEAR is applied or the core is reset. The ``table_count`` event of a tile
falls in the cycle in which the tile starts, and its ``refill_count`` event
in the cycle after its step 256. The acknowledgement
crosses back, BUSY falls, and with SNAPSHOT the bit SNAPPED is set at the
same ``cfg_clk`` edge. A
``COMMAND`` write while BUSY is high is ignored. The snapshot registers hold
their values until the next SNAPSHOT is applied, so they can be read at any
time while SNAPPED is high. The snapshot registers (0x10 to 0x17) read 0
while SNAPPED is low.

Resets
------

Each reset is asserted and released in step with the clock of every domain
that it reaches: a plain two-flop synchronizer in that domain delays both
edges by two or three of its cycles. Every control and valid register of
the domain then resets synchronously. Data registers that are always
written before they are read (window words, partial sums, output buffer,
scale entries) have no reset. Ready outputs are cleared by the synchronized reset itself, so
no port accepts a transfer while the logic behind it is in reset, and a ready
output falls just after a clock edge, never between edges.

.. list-table::
   :header-rows: 1
   :widths: 18 41 41

   * - State
     - ``core_rst_n`` low
     - ``cfg_rst_n`` low
   * - Stream ports
     - ready and valid outputs low; records, loads and results in flight are
       dropped
     - no effect
   * - Lanes, window, scale FIFO, drain, output buffer
     - emptied; every tile in progress is abandoned
     - no effect
   * - Banks
     - both free, and the next load goes to bank 0; contents unspecified
     - no effect
   * - Tables and table flags
     - contents kept, unspecified if a table record was in progress and
       after a record whose refill beats were not ceil(*N*/8)
     - no effect
   * - Counters and error bits
     - cleared
     - no effect
   * - Snapshot registers
     - kept, but read 0 because SNAPPED is cleared
     - kept, but read 0 because SNAPPED is cleared
   * - Register ring node
     - no effect
     - frame in flight dropped, ``cfg_out_valid`` low
   * - ``SCRATCH``
     - no effect
     - cleared
   * - ``STATUS``, command in flight
     - BUSY and SNAPPED cleared, the command is dropped at both ends
     - BUSY and SNAPPED cleared, the command is dropped at both ends
   * - Reduction-ring segment
     - no effect, keeps passing data
     - no effect

Both resets together do what each does alone, and the engine then starts
as after power-up with the tables kept. A command that is dropped by a reset
is neither applied twice nor applied after the reset. It can have been applied once, before the reset reached the
core domain.

Each reset must be held low for at least four ``cfg_clk`` cycles and four
``core_clk`` cycles, whichever is longer: 20 ns with the functional clocks.
This gives each domain's synchronizer time to assert, clears every register
with at least one edge, and makes both ends of the command crossing be in
reset together. A host must send a table record after a core reset that cut a
table record short or that ended a lost stream. Each ready output rises by the
fourth ``core_clk`` edge after ``core_rst_n`` rises. The first transfer after
a reset is accepted in the first cycle in which ready is high again.

After a core reset alone, the ``cfg_clk`` end of the command crossing leaves
reset two or three ``cfg_clk`` cycles after ``core_rst_n`` rises, through its
synchronizer. A ``COMMAND`` write that the node takes before then is
answered like any write but starts no command, as one while BUSY is high.
One taken at the fourth ``cfg_clk`` edge after the rise or later starts its
command.

In scan test (``test_mode`` = 1) the reset pins act on the registers
directly, bypassing the synchronizers.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Requests
     - Outcome
   * - Table record and tiles
     - Fixed by stream order. Tiles before the record finish with the old
       tables, tiles after it use the new ones.
   * - Bank load and tile reads of the same bank
     - A load waits until the bank is free; a tile waits until its bank is
       loaded. No read and write meet on one bank.
   * - Bank load and reads of the other bank
     - Independent; both proceed in the same cycle.
   * - Register write and the core's counter update
     - In the cycle in which a CLEAR is applied the counter is loaded with 0
       and that cycle's event is not counted.
   * - Table record and the table flags
     - The flags change only while a table record writes, which is never
       while a tile is in progress, so a tile start reads the flags of the
       last complete table record before it in the stream.
   * - Tile start with its tensor's flag set, and CLEAR applied in the same
       cycle
     - The error bits are cleared and ``table_count`` stays 0 until the next
       tile start with a flagged tensor.
   * - Tile start with its tensor's flag set, and SNAPSHOT applied in the
       same cycle
     - The snapshot holds the error bits from before the tile start, and
       ``table_count`` is set after it.
   * - Tile start with its tensor's flag set, and core reset
     - The error bits are cleared while the reset is applied, and the flags
       are kept, so the first flagged tile start after the reset sets
       ``table_count`` again.
   * - SNAPSHOT and counter update
     - The snapshot holds the counts up to the cycle before the command is
       applied.
   * - Two ring requests to the engine
     - Taken in ring order, one per ``cfg_clk`` cycle.
   * - Register write and register read in the same frame
     - Impossible; a frame carries one access.
   * - Scale beat and drain read of the scale FIFO
     - Independent; a full FIFO holds ``scl_ready`` low.
   * - Result leaving and results of the next tile arriving in the buffer
     - The next tile's final group starts draining only after every result
       of the previous tile has left; the stall holds it back otherwise.

Scan
----

Every flop except the reset synchronizers' is on one of 16 chains, and so
are the 48 spare flops, whose D input is tied low. ``scan_in[i]`` feeds
chain *i* and ``scan_out[i]`` ends it. The integration notes give each
chain's length. In functional mode
``scan_out`` is 0 in the RTL and carries the chain's last flop in the
netlist, so it must not be used functionally.
