Dalton-POL specification
========================

Dalton-POL polices and shapes the packet services of a 1.6 Tb/s OTN edge chip. Descriptors from the packet switch
enter on the west edge, cross an 8x8 crossbar on a central spine, and reach the slice that owns their service. Each
slice colors the descriptor against the service's two token buckets, returns the color to the switch, and adds the
accepted bytes to the service's backlog. A calendar wheel in each slice then grants one OSU payload block per mapper
slot to the services with backlog, and the grants leave on the east edge.

The block is built on ASAP7 at 900 MHz in two levels. The slice partition ``pol_slice`` is hardened once and placed
eight times. The top level ``dalton_pol`` holds the spine: input stage, crossbar, color return, grant path, slot
pulse pipeline, register-ring controller, time base and reset. What the ports and registers do is in the Dalton-POL
interface document, which this specification does not repeat.

Levels, clocks and modes
------------------------

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - item
     - value
   * - top level
     - ``dalton_pol``, slices ``u_slice0`` to ``u_slice5`` (and ``u_slice6``, ``u_slice7`` in an eight-slice build)
   * - partition
     - ``pol_slice``, the south row mirrored about the x axis
   * - ``NUM_SLICES``
     - 6 or 8 (see Sizing and Eight-slice derivative)
   * - ``core_clk``
     - 900 MHz (1.111 ns), both levels
   * - ``ring_clk``
     - 100 MHz, asynchronous to ``core_clk``, top level only
   * - resets
     - ``core_rst_n`` and ``ring_rst_n``, active low, asserted asynchronously, released through a synchronizer
   * - modes
     - ``func``, and ``shift`` with every clock at 100 MHz and ``scan_en`` and ``test_mode`` high
   * - corners
     - setup and hold at SS (0.63 V, 100 C), hold also at FF, 5% OCV
   * - tick
     - 32 ``core_clk`` cycles (35.6 ns)

Registers use a synchronous reset taken from the synchronized reset, because ASAP7 has no scan flop with an
asynchronous reset. The reset synchronizers are the only flops with an asynchronous reset and the only flops outside
the scan chains. In ``test_mode`` the resets come straight from the pins. Every clock gate's enable includes the
synchronized reset, so a gated register still sees its reset.

Clock gates, synchronizers and memories are used only through the wrappers ``clock_gate`` (ICG cell, test enable
from ``test_mode``), ``sync_2ff`` (two-flop synchronizer for one bit), ``reset_sync`` (asynchronous assertion,
synchronous release, pin bypass in ``test_mode``), ``sram_1r1w_128x64`` (``fakeregfile_128x64`` with gated read
and write clocks) and ``sram_sp_256x64`` (``fakeram_256x64`` with a gated clock).

Memories
~~~~~~~~

A 1R1W macro reads the word addressed at a rising edge and shows it after that edge. A write takes effect at its
rising edge under the bit mask. A read at the same edge as a write to the same word returns the old word, so the
write-to-read turnaround is one cycle. The single-port macro either reads or writes at an edge.

.. list-table::
   :header-rows: 1

   * - memory, per slice
     - macro
     - word
     - bank select
   * - bucket state, 4 banks
     - ``fakeregfile_128x64``
     - one service
     - service [8:7]
   * - parameters, 2 banks
     - ``fakeram_256x64``
     - one service
     - service [8]
   * - calendar wheel, 2 banks
     - ``fakeregfile_128x64``
     - four 16-bit slots
     - word [0] (even and odd words)

Word allocations
----------------

Bucket state
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - field
     - bits
     - width
     - derivation
   * - committed tokens
     - [15:0]
     - 16
     - holds a burst of (16 + n) x 2^11 tokens, at most 63,488
   * - excess tokens
     - [31:16]
     - 16
     - as above
   * - last update
     - [43:32]
     - 12
     - 4,096 ticks (146 us) before a wrap; every service is refreshed within 1,100 ticks
   * - backlog
     - [63:44]
     - 20
     - 1,048,575 bytes, 64 descriptors of the largest length; saturating, a descriptor that would overflow it is red

The token unit of a bucket is 2^(b-11) bytes, where b is the burst exponent. A burst then always lies between 2^15
and 63,488 tokens, so every burst from 16 bytes to about 1 MB keeps 15 or 16 bits of resolution in the same field.
A length is converted into the same unit. Up to b = 11 the conversion is exact. Above it the length is rounded up to
a whole token of at most 16 bytes (b = 15), which charges a packet at most 15 bytes too much.

Parameters
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - field
     - bits
     - width
     - format
   * - committed rate
     - [15:0]
     - 16
     - mantissa m [11:0], exponent e [15:12], R = m x 2^e tokens per 4,096 ticks
   * - excess rate
     - [31:16]
     - 16
     - as above
   * - committed burst
     - [39:32]
     - 8
     - mantissa n [3:0], exponent b [7:4], (16 + n) x 2^b bytes
   * - excess burst
     - [47:40]
     - 8
     - as above
   * - OSU interval
     - [63:48]
     - 16
     - mantissa j [11:0], exponent k [15:12], j x 2^k / 256 slots

Rate range and error
~~~~~~~~~~~~~~~~~~~~

A rate of R tokens per 4,096 ticks is R x 2^(b-11) / (4,096 x 35.6 ns) bytes per second. R runs from 1 to
4,095 x 2^15. The refill is exact for the stored R (the difference of floors carries every fraction), so the only
rate error is the rounding of the configured rate to a whole R. A configured rate is met within half a step when R
is rounded to the nearest value, or met or exceeded by less than a step when R is rounded up.

.. list-table::
   :header-rows: 1

   * - service
     - burst
     - R
     - step
   * - 200 Gb/s
     - 16 KB (b = 10)
     - 7.28 million, m = 3,556, e = 11
     - 0.05%
   * - 200 Gb/s
     - 1 MB (b = 15)
     - 227,555, m = 3,556, e = 6
     - 0.05%
   * - 3.1 Mb/s
     - 16 KB (b = 10)
     - 113
     - 0.9%
   * - 3.1 Mb/s
     - 1 MB (b = 15)
     - 3.5, rounded to 4
     - 29%

A slow service needs a burst near its largest packet, because a larger unit costs resolution. A bucket refills in
steps of rate x tick (889 bytes per tick at 200 Gb/s), so a burst should be at least twice that, or the bucket
clips refill and passes less than its rate.

Calendar entry
~~~~~~~~~~~~~~

A wheel word holds slots 4w to 4w+3 in 16-bit lanes, slot 4w+i in bits [16i+15:16i]. Even words are in bank 0 and
odd words in bank 1, each at address w/2.

.. list-table::
   :header-rows: 1

   * - field
     - bits
     - meaning
   * - service
     - [8:0]
     - local service
   * - parked
     - [9]
     - 0: the entry is due at the next visit of its slot; 1: it is due at the visit in revolution ``value``
   * - value
     - [15:10]
     - displacement code (parked = 0) or revolution (parked = 1)

A slot is occupied when its flag in the occupancy array (1,024 flops) is set. The memory content of a free slot is
ignored, so freeing a slot needs no write. The displacement is held exactly up to 63 slots, and a larger one is held
as 63, so a service displaced by more than 63 slots loses the excess once and then keeps its nominal slots. Coarser
codes above 31 slots, rounded up so that the nominal slot is never late, were tried first and rejected: every
reschedule of a late service rounded up again and moved its nominal slot earlier, so the service ran ahead of its
rate without bound. Rounded down, they lose part of the excess at every reschedule while the service catches up.

Slice
-----

Data flow
~~~~~~~~~

A descriptor enters the slice's port register, waits in the descriptor FIFO if the bucket pipe is busy, and is issued
by the op arbiter into the bucket pipe. The pipe reads the service's parameters and bucket state, refills both
buckets, decides the color and writes the new state back. The color goes to the slice's color port. A descriptor
that makes the backlog of a service without a wheel entry nonzero asks the calendar to place one. On each slot
pulse the calendar visits the next slot, picks the service to serve, issues a grant debit into the bucket pipe and
places the service's next entry. The debit's result becomes the grant.

Op arbiter
~~~~~~~~~~

The arbiter issues at most one operation per cycle, in this order of priority:

.. list-table::
   :header-rows: 1

   * - priority
     - operation
     - source and rule
   * - 1
     - grant debit
     - the calendar's visit, in its cycle V2; never delayed
   * - 2
     - descriptor
     - the port register when the FIFO is empty, else the FIFO head; only if no descriptor issued in the cycle
       before, or once right after a debit that took its cycle
   * - 3
     - register access
     - a ``PARAM`` or ``BUCKET`` read or write from the register port
   * - 4
     - refresh
     - one service every 64 cycles, round robin over 0 to 511

A descriptor therefore issues in the cycle after it reaches the port register unless a debit or the previous
descriptor takes that cycle. A debit that takes the cycle of a waiting descriptor sets the flag ``desc_owed``, and
the descriptor behind the delayed one may then follow it in the next cycle, so the debits cost no descriptor slot at
any slot-pulse spacing. The flag clears when it is used or when no descriptor waits. Debits and descriptors take at
most three cycles in a row, so a register access waits at most three cycles and a refresh at most five, with debits
at least six cycles apart and register accesses at least eight (``make formal`` proves both bounds on the arbiter
alone, and ``make formal-bad`` refutes each one cycle lower). Before the memory clear ends the arbiter issues nothing.

Bucket pipe
~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - stage
     - work
   * - A
     - the arbiter's choice drives the bucket and parameter macro addresses; the macros capture them at the end of A
   * - R
     - macro data; last update resolved against the operations in flight; tick ``now`` sampled
   * - M1
     - four 12 x 13 products: m x ``now`` and m x ``last`` for each bucket
   * - M2
     - shift by the rate exponent, difference of floors, wrap term, refill clamped to 16 bits; lengths and bursts in
       tokens; token and backlog sources resolved for every distance but one
   * - E
     - refill add and clamp to the burst, compare against the length, color, new state, write-back register,
       forward

Operations and their effect at E:

.. list-table::
   :header-rows: 1

   * - operation
     - tokens
     - last update
     - backlog
     - output
   * - descriptor
     - refill, then less the length if green or yellow
     - ``now``
     - plus the length if green or yellow
     - color
   * - refresh
     - refill
     - ``now``
     - unchanged
     -
   * - grant debit
     - unchanged
     - unchanged
     - less min(backlog, ``BLOCK_BYTES``)
     - grant, if the amount is not zero
   * - ``BUCKET`` write
     - written value
     - ``now``
     - unchanged
     - response
   * - ``BUCKET`` read
     - unchanged
     - unchanged
     - unchanged
     - response with the resolved state
   * - ``PARAM`` write or read
     - unchanged
     - unchanged
     - unchanged
     - response; the parameter macro is written or read in A

The E stage writes its result into a write-back register, which writes the bucket macro in the next cycle under a
full mask. A result computed in E in cycle t is therefore in the macro for a read captured at the end of cycle t + 2
or later, which is the A stage of an operation that reaches E in cycle t + 6. An operation on the same service that
reaches E in cycle t + 1 to t + 5 must take the newer state. R takes it from the write-back register, else from one
history register (the write-back register of the cycle before), else from the macro. M1 and M2 each take it again
from the write-back register when that matches, and E resolves the distance of one cycle. The E select is registered
in M2, and E computes the result for both sources and selects at the end. This is the debit-and-forward loop, the
block's critical path.

The last update that the refill needs is resolved in R in the same way, against the operations in M1, M2 and E, the
write-back register and the newest history entry. Each operation carries its resolved last update from R onward, so
the multiply always starts from the right value.

The refill of bucket X is F = floor(R x now / 4096) - floor(R x last / 4096) + (R if now < last). The wrap term is
folded into the product as m x {now < last, now}, a 12 x 13 product. After the shift by e and by 12 the difference is
at most 28 bits and is clamped to 65,535, above any burst. M2 also forms, for each bucket, the refill modulo 2^16,
the shortfall (length - F) modulo 2^17, the saturation point max(0, burst - F), burst - length and whether the
length fits the burst at all. E then needs one 17-bit compare and one 16-bit add or subtract per bucket: the bucket
is full when the tokens reach the saturation point, the refilled value is the burst when full and tokens + F
otherwise, and the length fits when the bucket is full or tokens - shortfall is not negative. The backlog overflows
when backlog + length > 1,048,575, tested as backlog[19:14] all ones and backlog[13:0] > ~length.

Parameter store
~~~~~~~~~~~~~~~

The two single-port macros are read by every operation in A and written by ``PARAM`` writes in A, so a write is
ordered with the operations around it. The grant debit's read gives the calendar the OSU interval in V3.

Calendar wheel
~~~~~~~~~~~~~~

The wheel has 1,024 slots, a pointer to the last visited slot and a 6-bit revolution count. On reset the pointer is
1,023 and the revolution count 63, so the first visit is slot 0 in revolution 0. A visit has these cycles:

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - cycle
     - work
   * - V0
     - the slot pulse is taken if a grant place is free; ``cur`` = pointer + 1, the revolution count steps when
       ``cur`` is 0; words ``cur``/4 and ``cur``/4 + 1 are read from the two banks; the pointer becomes ``cur``
   * - V1
     - the words, patched with the placements of cycles V0 - 1 and V0, the later one first; the window is ``cur`` to the last slot of the second word;
       a slot is due when it is occupied and either not parked or parked with the revolution of its visit; the slot
       ``cur`` wins if due, else the first due slot after it; its occupancy flag is cleared; the service s and its
       nominal offset n = k - displacement (k the slot's offset from ``cur``, displacement zero for a parked entry)
       are registered
   * - V2
     - the grant debit for s issues; the state of s (below) decides whether the visit is a drop
   * - V3
     - R stage of the debit: from the OSU interval, the step; the target distance D = n + step
   * - V4, V5
     - the search and the placement of the new entry, unless the visit is a drop; its macro write follows in the
       next cycle

A visit with nothing due in the window makes no debit and no grant. Because V5 is at most five cycles after V0 and
slot pulses are at least six cycles apart, a service with an interval of one slot is always in place, in the flags
and in the macro or the V1 patch, before the next visit reads.

Step and dither
^^^^^^^^^^^^^^^

The interval I = j x 2^k in units of 1/256 slot. The step is floor(I / 256), plus one when the fraction I mod 256 is
greater than the dither d. The dither is bits [15:8] of a 16-bit LFSR (x^16 + x^14 + x^13 + x^11 + 1, seeded 0xACE1
at reset) that steps every cycle, so each reschedule rounds up with a probability equal to the fraction. A sum shared
by all services and stepped at each reschedule was rejected, because services whose reschedules interleave then see
correlated dither values and drift from their rates. An interval below one slot gives a step of one, and one above
64,512 slots a step of 64,512. Exact per-service averages would need a stored fraction for each service, which the
state words have no room for.

Search
^^^^^^

The search finds the first free slot at or after a start slot, in two cycles. In the first it finds the first word
at or after the start word that has a free slot (in the start word, at or after the start slot), from the 256
word-free flags. In the second it takes the first free slot of that word and sets the occupancy flag. The entry is
written through the lane's bit mask one cycle later, from a register, because the lane and the entry settle too late
in the second cycle for the macro's input setup. One search runs at a time. The wheel never holds more than 512 entries, so a search
always succeeds within 1,024 slots.

.. list-table::
   :header-rows: 1

   * - request
     - start
     - entry written at distance D' from ``cur``
   * - reschedule, D >= 1
     - ``cur`` + D
     - D' <= 1,024: not parked, displacement min(D' - D, 63); D' > 1,024: parked, revolution of the visit of ``cur`` + D'
   * - reschedule, D < 1 (late)
     - ``cur`` + 1
     - as above, so the lateness is kept as displacement
   * - new entry
     - pointer + 1
     - not parked, displacement 0

A reschedule owns the search in V4 and V5, and no new search starts in V3 or V4 of a visit that reschedules. New
entries are placed in the other cycles, one every two cycles at most, in round-robin order over the services that
wait for one, starting after the service placed last. A service can be picked two cycles after the event that made
it PENDING. A search finds the free slot from the flags of its first cycle, so a slot freed by a visit between its
two cycles can be taken. The search for a new entry
uses the pointer as updated in V0 of the same cycle, so a new entry never lands in a slot that a visit has just read.
The patch in V1 covers the placements of V0 and of the cycle before, whose macro writes land at or after the read.

Service states
~~~~~~~~~~~~~~

Each service has a 2-bit state in flops.

.. list-table::
   :header-rows: 1

   * - state
     - meaning
   * - NONE
     - no entry in the wheel; backlog zero
   * - PENDING
     - backlog, waiting for a new entry
   * - ACTIVE
     - one entry in the wheel
   * - IDLE
     - one entry in the wheel, and the last debit found no backlog

.. list-table::
   :header-rows: 1

   * - event
     - where
     - change
   * - green or yellow descriptor
     - E
     - NONE to PENDING, IDLE to ACTIVE
   * - grant debit that finds no backlog
     - E
     - ACTIVE to IDLE
   * - visit of an IDLE service
     - V2
     - IDLE to NONE: a drop, with no reschedule and no grant
   * - new entry written
     - V5 of the search
     - PENDING to ACTIVE

The state is stored as two bits, has-entry and has-backlog (NONE 00, PENDING 01, ACTIVE 11, IDLE 10). Events from
E reach the states one cycle after E, from the pipe's write-back register. The drop check in V2 includes an event
presented in V2, which left E in V1. A descriptor whose E is in V2 itself finds the service already dropped, makes
it PENDING, and gets a new entry, so no bytes are stranded. A drop in V2 wins over an empty-debit event for the same
service in the same cycle. A service leaves PENDING in the first cycle of its search, which always succeeds. A
service with backlog is therefore always PENDING or ACTIVE, and it has at most one entry.

Grant stage
~~~~~~~~~~~

The slice holds four grant places. A slot pulse is taken only while a place is free, and takes one. A place is given
back when a grant leaves the slice, or when the visit ends without a grant (nothing due, a drop, or a debit that
finds no backlog). A debit with a nonzero amount writes {slot ``cur``, service, amount} into a four-entry grant FIFO,
whose output register is the slice's grant port.

Descriptor FIFO and port
~~~~~~~~~~~~~~~~~~~~~~~~

The FIFO holds 16 descriptors in flops. The port register feeds the arbiter directly when the FIFO is empty.
``desc_ready`` is registered and falls while fewer than two FIFO places are free, which covers the descriptor that
may be in flight when the top sees it fall.

Register port and memory clear
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The register port takes one request at a time. ``PARAM`` and ``BUCKET`` accesses become operations in the bucket
pipe and answer at the edge after E. A ``PARAM`` read takes its data in R, and a ``BUCKET`` read returns the state
resolved in E. ``BUCKET`` operations do not read the parameter macro, and ``PARAM`` operations do not read the
bucket macros. ``BLOCK_BYTES`` and ``SKIPPED_SLOTS`` answer in two cycles. A debit uses the ``BLOCK_BYTES`` held in
its E cycle. The refresh timer raises a request every 64 cycles, and the service number steps when a refresh
issues. After reset the memory clear
writes zero into every word of the eight macros, 256 cycles for the parameter macros and 128 for the others, in
parallel. ``desc_ready`` and ``reg_ready`` rise when it ends. The service states, occupancy flags and pointer are
reset by the reset itself.

Top level
---------

.. list-table::
   :header-rows: 1
   :widths: 20 15 65

   * - unit
     - place
     - function
   * - input stage
     - west
     - per port, a two-entry skid buffer with registered ``desc_ready``, and the slice check
   * - crossbar
     - west
     - per slice, a round-robin allocator over the eight ports, an 8:1 multiplexer and an output register that
       drives the slice's port register directly
   * - color return
     - west
     - per slice, an output register fed directly by the slice's color port
   * - grant path
     - east
     - per slice, a valid/ready skid stage that adds the slice number to the service
   * - slot pulse
     - east
     - two registers from each pin to its slice, equal for every slice
   * - ring controller
     - centre
     - message receive, forward and respond in ``ring_clk``; Gray-pointer FIFOs of four entries each way; register
       bus master and top registers in ``core_clk``
   * - time base
     - centre
     - prescaler of 32 cycles, 32-bit tick count; ``time_value`` one register after the count, each slice's
       ``time_now`` two registers after it
   * - reset
     - centre
     - a synchronizer for each reset, then two pipeline registers to each slice

A descriptor whose slice field is ``NUM_SLICES`` or more is allocated by the crossbar like any other, on the
allocator of that slice number. The allocator of a slice that is not built sends it straight to the color output
register of that number as red, and adds one to ``ERROR_COUNT``.

Latency
~~~~~~~

.. list-table::
   :header-rows: 1

   * - register
     - stage
     - place
   * - 1
     - input skid
     - top, west
   * - 2
     - crossbar output
     - top, west
   * - 3
     - slice port, FIFO bypass
     - slice edge, up to about 350 um east of the crossbar
   * - 4
     - macro address (end of A)
     - slice
   * - 5
     - R
     - slice
   * - 6
     - M1
     - slice
   * - 7
     - M2
     - slice
   * - 8
     - E and color, the slice's color port
     - slice
   * - 9
     - color output
     - top, west, up to about 350 um west of the slice

Nine cycles against the limit of 11 leave room for one transport register each way if placed timing needs it. The
tick of a decision is sampled in R, whose ``time_now`` register is three registers after the tick count, while
``time_value`` is one after it. A color in cycle c therefore carries the tick shown on ``time_value`` in cycle c - 7.

Ring controller
~~~~~~~~~~~~~~~

The receiver decides at flit 0 whether a message is for this block. A message for another block, or a response of
any block, enters a two-register delay line to ``ring_out`` whatever its length. A request for this block must be six
flits followed by an idle cycle, else it is discarded. It is taken when no request is in progress: it is answered at
once as not accepted when the synchronized core-ready flag is low, and otherwise written into the request FIFO as
{write, address, data}. Tag and address stay in the ring controller. The response FIFO carries the 64-bit read data
back, and the response is sent once the delay line holds nothing to forward and ``ring_out`` was idle in the cycle
before. A request still waiting when the synchronized core-ready flag falls is answered as not accepted, and so is
one whose response has been read but has not started to leave. The block sends nothing else.

On the core side the bus master pops a request, decodes the target and drives the slice's ``reg_req_*`` (through one
register stage per slice) or a top register. The answer is pushed into the response FIFO. Core-ready is high when the
core is out of reset and every built slice shows ``reg_ready``.

Resets and crossings
~~~~~~~~~~~~~~~~~~~~

Each side of the two FIFOs is reset by its own domain's reset or by the other domain's reset, which reaches it
through a ``reset_sync`` of its own clock and then one flop of that clock (``core_ring_sampled``,
``ring_core_sampled``). The synchronizer asserts asynchronously and the flop passes the change on at the next edge,
so the FIFO side and the logic behind it (the register master, the ring controller's response read) see the other
reset at one edge. The ring controller's request tracking is reset by the ring reset only, so that a request in
progress during a core reset can still be answered as not accepted. A pointer that the other side changes at or
after its reset needs the two edges of its synchronizer, so it arrives no earlier than the sampled reset, and a torn
Gray pointer can only be sampled while the reading side is in reset. The other reset therefore takes effect on a
side at the second edge of its clock after the reset pin falls, and ends three edges after the pin rises (four when
the synchronizer's first stage resolves late). The flop must stay single, because a second stage would let a
pointer that the other side reset arrive before the reset.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - reset
     - minimum length and why
   * - ``core_rst_n``
     - 32 ``core_clk`` cycles, for the synchronizer, two pipeline registers to the slices and the slices' port
       registers, with margin; and 3 rising edges of ``ring_clk``, so that the ring side's synchronizer asserts and
       its flops take the reset at a clock edge
   * - ``ring_rst_n``
     - 3 rising edges of ``ring_clk`` for the ring side, and 8 ``core_clk`` cycles for the core side's synchronizer
       and its flops

Crossings and their schemes:

.. list-table::
   :header-rows: 1

   * - from, to
     - signal
     - scheme
   * - ring to core
     - request FIFO write pointer (Gray)
     - ``sync_2ff`` per bit; FIFO words qualified by it
   * - core to ring
     - request FIFO read pointer, response FIFO write pointer (Gray)
     - ``sync_2ff`` per bit; response words qualified by the write pointer
   * - ring to core
     - response FIFO read pointer (Gray)
     - ``sync_2ff`` per bit
   * - core to ring
     - core-ready flag
     - ``sync_2ff``
   * - either
     - the other domain's reset
     - ``reset_sync``, then one flop of the receiving clock

Floorplan
---------

.. list-table::
   :header-rows: 1

   * - item
     - figure
     - derivation
   * - slice memories
     - 3,090 um2
     - six 8.36 x 33.6 um and two 16.72 x 42.0 um
   * - slice cells
     - about 3,800 um2 placed
     - 31,800 cells at first synthesis, with scan flops and repair
   * - slice outline
     - 149.1 x 98.3 um
     - 54% utilization of memories and cells; the height is the parameter column (2 x 42.0 um) and a 10 um pin
       strip on the M4 grid, the width follows from the area
   * - die
     - 479.1 x 245.2 um, 1.95 to 1
     - three slices and two 10 um channels across with 8 um edge strips, two rows and a 36.6 um spine down
   * - IR drop
     - 2.0% top, 1.0% slice
     - the 3% per rail is shared, since the drops add

The two parameter macros stand in a column on the slice's west side with their pins facing east. The six 1R1W
macros stand in a row along the edge away from the spine, in back-to-back pairs whose pins face a shared channel,
each channel sized from the nets that cross it. The logic under the row holds the FIFO and bucket pipe below the
bucket pairs and the calendar and grant stage below the calendar pair. All slice pins lie on the spine edge:
descriptors and colors at the west end, register bus and time in the middle with the clock pin at the centre,
grants and slot pulse at the east end. The slice uses M1 to M5, and its supply pins are M5 straps.

Slices 0 to 2 form the north row and slices 3 to 5 the south row, west to east, around the spine. The south row is
mirrored about the x axis. The crossbar and input stage sit at the west end of the spine, the ring controller, time
base and clock entry at its centre, and the grant registers at its east end. The top routes M1 to M7 and may cross
the slices on M6 and M7. M8 and M9 carry only the power grid, whose pins are the M9 straps. Macro power is taken as
4 mW per 1R1W macro and 3 mW per single-port macro at 900 MHz. The run records give the outlines as built.

Clocking
--------

``core_clk`` enters at the north centre, runs down the central channel to the spine centre, and feeds an H-tree
along the spine to each slice's clock pin and to the top's own registers. The macro clock pins hang on the register
tree. Insertion delay is planned as at most 250 ps to a slice pin plus at most 300 ps inside the slice, 578 ps with
a 5% late derate, against the limit of 600 ps. Skew is planned as 25 ps inside a slice, 10 ps between slice pins and
20 ps between top registers and slice leaves. These 55 ps leave 45 ps for the OCV derates on unshared branches,
against the limit of 100 ps. The top's port delays count from the mean clock arrival at its registers, and every
top register on a port path is held near that mean.

As built, a buffer at the ``core_clk`` pin drives a root buffer at the spine centre, which drives one tap for each
column of slices and the root of the top's register tree. The taps are delayed until the slice pins lie one middle
slice latency, read from the slice's timing view, ahead of the median of the top's registers. Inside the slice the
tree builder balances the registers, and each memory clock gate stands next to its memory, so the memory clock
pins arrive with the registers around them. The top's grant output and skid registers take no clock gate, because
their enables come straight from ``grant_ready``, and they are placed at the east end of the spine.

Scan
----

Every flop but the reset synchronizers is a scan flop. Each slice has four chains and the top has four, stitched by
location: 28 chains with six slices. ``scan_in`` and ``scan_out`` are 36 bits wide for eight slices, and the bits of
a slice that is not built are unused. The top's ``ring_clk`` flops form a chain of their own. No chain ends on a synchronizer's first stage. The scan ports are declared in the RTL, with
``scan_out`` tied low until the flow stitches the chains.

Sizing
------

The first synthesis gave 31,771 cells for the slice (28,998 without buffers and ties, 4,368 flops) and 9,535 logic
cells for the top's own logic, with the slices as black boxes. Eight slices would make about 264,000 cells and six
about 200,000, so ``NUM_SLICES`` is 6, the nearer to the planned 192,000. The block then has 48 memories. The crossbar
and all ports stay eight wide, so an eight-slice build needs no other change.

RTL freeze
----------

The RTL is frozen at commit f69d433. A later change to it needs a reason from a report, a review or a failing test,
and is recorded with that reason. At freeze the levels measure as follows (runs S9 and T5):

.. list-table::
   :header-rows: 1

   * - figure
     - ``pol_slice``
     - ``dalton_pol``
   * - outline (um)
     - 149.148 x 98.28 (14,658 um2), core 14,128.5 um2
     - 479.1 x 245.2, six slices in two rows
   * - memory area (um2)
     - 3,089.9 (six 8.36 x 33.6 and two 16.72 x 42.0)
     - 18,539.4 in the slices
   * - standard-cell area (um2)
     - 4,818.8 routed, with scan, tree and repair buffers
     - 2,524.4 of the top's own cells (90,700 with the six slices as blocks)
   * - utilization
     - 56.4% routed (54% placed)
     - 

The outline that 54% utilization gives is the slice's 149.1 x 98.3 um and the die's 479.1 x 245.2 um, and these are the
figures for the limits.

Changes after freeze
~~~~~~~~~~~~~~~~~~~~

Two changes were made after freeze, both in commit 2cca967 and both because the sign-off command's rtl check found
RTL registers without a partner in the netlist, which start apart in its random runs.

.. list-table::
   :header-rows: 1

   * - unit
     - report
     - change
   * - ``pol_wheel_visit``
     - rtl check of run S9: the visit's bypass entry and the calendar's held wheel entry are one register, which
       synthesis merged, so 57 RTL registers had no partner
     - the visit reads the calendar's held entry, and the bypass register is gone
   * - ``pol_grant_path``
     - rtl check of run T5: the slice field of each grant is a register that synthesis turns into a constant, so
       16 RTL registers had no partner
     - the grant path registers 29 bits, and the slice field is added as the constant slice number after the
       registers

The testbench, coverage and mutant runs were repeated on the changed RTL (commits 3739539 and 0af7332).

A second set of changes was made in commit 3135a60, again because the rtl check (run S11) found RTL registers
without a partner: 41 in the RTL and 33 in the netlist, which start apart in the random runs and carried 3,044
registers' differences with them. Each RTL register below is now held once, as synthesis keeps it. A probe of the
rtl check on the synthesized netlist of that commit passes, with 74 multiplier points resting on its random runs.

.. list-table::
   :header-rows: 1

   * - unit
     - report
     - change
   * - ``pol_bucket_pipe``
     - the refill's burst is {1, mantissa, 11 zeros}; synthesis turns the held burst's top bit into a constant 1
     - only the 4-bit mantissa is held, and the constant bits are added after the register
   * - ``pol_calendar``
     - the nominal offsets lie in -63 to 8, so bits 10 to 6 are copies of the sign, which synthesis merges
     - bits 6 to 0 are held and sign-extended
   * - ``pol_calendar``
     - the served flag and the debit request are one register (both the selection's valid, reset to 0)
     - the occupancy clear uses the debit request, and the served flag is gone
   * - ``pol_op_arbiter``, ``pol_bucket_pipe``
     - the arbiter's descriptor-last flag and the bucket pipe's descriptor stage flag are one register
     - the arbiter reads the bucket pipe's flag (a new internal port ``desc_last``), and its own register is gone
   * - ``pol_desc_fifo``
     - as a memory, the FIFO's store made synthesis copy the read pointer into the read port, a register that the
       RTL does not have
     - the store is a packed array of 16 entries, read by a multiplexer, with the same function
   * - ``pol_pending_pick``
     - group_at[0] (the last group is group 0) and group_above[1] are one register, which synthesis merges
     - group_at[0] is read from group_above[1], and group_at holds bits 31 to 1

The same commit moves the test enable of the clock gates that synthesis infers from ``test_mode`` to ``scan_en``.
Those registers have an enable in the RTL; a gate opened by ``test_mode`` alone loaded them in a capture cycle with
``scan_en`` low, which the rtl check counted as a difference. The gates of the ``clock_gate`` wrapper keep
``test_mode``. In both sign-off modes ``scan_en`` and ``test_mode`` are equal, so timing is unchanged.

A third set of changes was made after release 1.1 for three faults that a testbench workload, a testbench run and
a formal model of the resets found.

.. list-table::
   :header-rows: 1

   * - unit
     - report
     - change
   * - ``pol_op_arbiter``
     - testbench workload with slot pulses every 7 cycles: each slice took 385.8 M descriptors/s (403 at 9 cycles,
       about 415 at a random mix of 6 and 7), because a debit that took a descriptor's cycle moved every later
       descriptor to the other parity, where the next debit at an odd spacing landed again
     - a debit that takes the cycle of a waiting descriptor sets ``desc_owed``, and the descriptor behind the delayed
       one may then follow a descriptor once (section Op arbiter)
   * - ``pol_ring_ctrl``
     - testbench run in ``reset_core``: a register read or write whose response waits behind a forwarded message of
       30 to 80 flits, with ``core_rst_n`` asserted after the core answered, left as accepted in every trial (a read
       of ``BLOCK_BYTES`` carried 500, while the register read 192 after the reset), because the accepted flag was
       cleared only by a ring reset or the next request
     - the accepted flag is also cleared while the synchronized core-ready flag is low and the response has not
       started to leave
   * - ``pol_reset``
     - formal run ``crossing_reset``: the other domain's reset came straight from its ``reset_sync``, which asserts
       asynchronously, and reached the request FIFO's read side, the register master and the response FIFO's read
       side through logic. With flops that see it one cycle apart, a ring reset in the cycle in which the master
       pops a request sent a slice a write that arrived as a read, and a core reset in the ring cycle in which the
       ring controller reads a response sent an accepted response with part of its data loaded
     - the other domain's reset passes one flop of the receiving clock (``core_ring_sampled``, ``ring_core_sampled``,
       without reset) before it forms ``core_ring_reset``, ``core_cross_reset`` and ``ring_cross_reset``; in
       ``test_mode`` the ``reset_sync`` output is taken as before

The testbench runs of both builds, the coverage, mutant and formal runs were repeated on the changed RTL. The
eight-slice block is laid out again with it, and so are the six-slice levels and their kit ECOs, by release 1.0's
scripts; release 1.0's own databases, built from the RTL before these changes, build from its commit.

Eight-slice derivative
----------------------

The derivative builds the planned block of eight slices from the frozen RTL, directly on the updated kit, beside the
six-slice levels, which keep release 1.0's scripts and settings. Its partition is ``pol_slice8`` (module
``pol_slice``, placed eight times) and its top ``dalton_pol8`` (module ``dalton_pol`` with ``NUM_SLICES`` = 8 from the
eight-slice design file, slices ``u_slice0`` to ``u_slice7``). Clocks, modes, corners, ports, port budgets and
uncertainties are the released ones. The banned cells are on the don't-use list from synthesis on, and every RC
estimate of its flow takes the updated values, so the derivative needs no kit ECO.

Outline
~~~~~~~

Four released slices in a row would make a die of about 639 x 245 um, 2.6 to 1. With slice width w, height h,
channels c of 10 um, spine s of 36 um and the released edge strips of 8 um east and west and 6 um north and south,
the die is (4w + 3c + 16) by (2h + s + 12) um, and at 2 to 1 with the released slice area w = h + 13.6 um. The core's
upper edge must meet the M4 track grid, which allows a row count only every eighth row (2.16 um), so a request of
116 um would round up to 117.72 um and break both area goals. The slice is therefore set at the highest legal height
below 116 um, and its width follows from 54% placed utilization at that height.

.. list-table::
   :header-rows: 1

   * - item
     - figure
     - derivation
   * - slice cells at synthesis
     - 33,726 cells, 7,165 um2 (run E5)
     - the updated kit without its banned cells (released slice 32,044 cells, 7,056 um2)
   * - slice outline
     - 128.682 x 115.56 um (14,870 um2), as the slice's view gives it (run E5)
     - 420 rows of 0.27 um with 1.08 um margins; 126.52 um of core width: the cells of 3,942 um2 left once the
       synthesis buffers are removed and 330 um2 more for the scan flops, grown by 9%, with the memories' 3,090
       um2, at 54% over 113.40 um, on the 0.054 um site
   * - die
     - 560.88 x 279.72 um (156,889 um2), as the top's view gives it (run F6): four slices and three channels
       across, two rows and the spine down
     - the formula above, with the core's width rounded up to 0.576 um and its height to the rows and the M4
       track grid; at most 160,000 um2 with both channels at their 12 um limit
   * - IR drop
     - 2.0% top, 1.0% slice
     - as released

The slice keeps the released floorplan: the parameter column on the west edge with the two memories 2.16 um apart,
the three 1R1W pairs flush with the edge away from the spine, each pair facing a channel sized from its pin count,
the address and control registers at each channel mouth, and every pin on the spine edge in the released order. The
extra 17 um of height widens the logic field between the memory row and the pins, which lengthens the memory-facing
paths (the bucket banks' read address, the calendar search into its write, the bucket pipe's read-modify-write loop).
They are judged at placement and at global route against the released 20 ps repair margin.

Slices 0 to 3 form the north row and slices 4 to 7 the south row, west to east, with the south row mirrored. The
crossbar and input stage sit at the west end of the spine, the ring controller, time base and clock entry at its
centre, and the grant output registers in their region at the east end, because ``grant_ready`` arrives 555 ps
after the clock and enables them. The longest wires, up to about 425 um, therefore lie between a top register and a
slice pin, inside the slice's 800 ps port budget. The supply grid keeps the released widths and pitches on
the new outline, and the H-tree reaches eight slice pins, with insertion at most 600 ps and skew at most 100 ps to
every flop and memory clock pin, flat. Each slice keeps four scan chains and the top's chains are stitched by
location, 36 in all.

The block holds about 270,000 placed cells against the planned 192,000, since the slice measures 34,000 cells
against its estimate of 22,000. The block draws about 8 x 40.4 mW plus the top's own, about 340 mW.

Closure by construction
~~~~~~~~~~~~~~~~~~~~~~~

Release 1.1 reached sign-off only through five stages that edit the routed top. Release 1.2 builds the same levels
so that the floorplan, grid, tree and repair stages close the block by themselves, with at most one ECO stage driven
by reports. The RTL, outline, slice floorplan and port budgets do not change.

Test ports. The four ``scan_in`` and four ``scan_out`` ports of slice k (chains 4k to 4k + 3) stand on the die edge
beside the slice, on the north edge above slices 0 to 3 and on the south edge below slices 4 to 7, centred on the
slice at a pitch of 0.96 um, inputs west of outputs, both in chain order. From there each net crosses its slice on M6
and M7 to the slice's pins on the spine edge, about 120 um. The top's own chains (32 to 34 on ``core_clk``, 35 on
``ring_clk``), ``scan_en`` and ``test_mode`` stand on the north edge from 2 um east of ``core_clk``, in the order
``scan_in[32]``, ``scan_out[32]`` to ``scan_in[35]``, ``scan_out[35]``, ``scan_en``, ``test_mode``. Each top chain
is stitched so that it ends at the unit nearest its own output port. The ring, time base and reset ports keep the
north edge west of the clock, clear of slice 1's chain ports.

Supply grid. The straps of each layer start at the layer's offset from one edge of the core and end at the same
offset from the opposite edge, with the pitch stretched to a whole count (M5 and M6 at 1.5 um and about 10.8 um, M7
and M9 at 3 um and about 21.6 um, M8 at 3 um and about 10.8 um). Both ends of the spine and every die edge then have
a strap pair within a few um. No later stage edits the grid.

Clock tree. At both levels a leaf cluster spans at most 20 um and 16 sinks, every clock gate is SLVT, and a
levelling delay goes ahead of the leaf's driver, so that the tree's own leaf buffer drives the registers. A clock
gate, and at the top a leaf buffer that drives only registers, whose registers lie 10 ps or more above the median
moves its input to the nearest tree net behind the same gate that is early enough by the difference, at most two to
a net. The top's registers and gates are split into
regions of 70 um, each under a tap of its own, with an H-tree trunk along the spine: the spine root, a trunk buffer
on each side halfway between that side's two slice columns, and a column buffer at each column driving its
register taps; the slice taps hang on the side trunks. The tree's wires are estimated on the level's top routing
layer. At the top, the slice
taps are aimed so that the middle of the slice's sink window from its view, (earliest + latest) / 2 after its clock
pin, meets the middle of the top's own registers, which are levelled inside that window. The goals are the slice's
own skew at most 65 ps, flat skew at most 85 ps, insertion at the block's clock pin at most 570 ps at SS from the
views, and clock slew at most 50 ps at TT at both levels.

Hold reference. The port budgets count from the register nearest the mean clock arrival. Sign-off of the top picks
it among the top's registers, one corner a session, and flat timing among the slices' registers as well, with both
corners loaded. The top's repair stage measures both means, the slices' taken as their clock pin's arrival plus the
middle of their own latency, and the flow's 15 ps of input hold margin must cover the difference at FF with 5 ps to
spare. Where it does not, the hold margin of the stage grows by the rest. The repair stage loads both corners too,
so its own reference register lies off both: on the detailed route of run F5 its late arrival at SS came 22 ps
before sign-off's and 35 ps before flat timing's. Before its hold repair, the stage therefore removes each hold
buffer that an earlier stage put on a path with less than 60 ps of setup in the session, where the buffer's output
keeps more hold than the stage's margin and 20 ps for the buffer itself, one buffer of a chain at a time. The ring
inputs' hold is repaired against the earliest ring register at FF (43.9 ps before the mean on the detailed route of run F5), because the
ring budgets' reference moves with the corners loaded and the mode, and those inputs have most of the ring cycle of
setup to spare. Last, on the filled database's extraction, a stage times the top at SS alone in the functional mode
and moves every cell but a hold buffer on an input path with less than 55 ps of setup to its SLVT twin, which keeps
the footprint, the pins and the routing. The 55 ps are the 20 ps goal and 35 ps for the reference register, which
on run F6 launched the inputs at 416.8 ps in that session, 439.0 ps in sign-off and 451.9 ps in flat timing.

Test-mode reset. With ``test_mode`` at 1 the core reset comes from its pin to every clock-gate enable and reset of
the top, under the constraints' bound of one core period. The flow's mode leaves ``test_mode`` free, so repair after
global route times this path as ``shift`` mode does, and every driver-to-load hop longer than 40 um on a path under
20 ps moves up to M6 or M7 by its route guide before detailed routing. Each sign-off mode's slack at global route,
this path's among it, is read in a session of its own.

Pin access. The detailed router's workers end on gcell lines 570 nm apart. A line that cuts one of the scan flop's M2
pins (``D``, ``SE``, ``SI``) so that one side holds no M3 track leaves that side without an access point, and the
router stops with ``DRT-1231`` once a worker there rips up the pin's net. Every legalisation before routing is
followed by a pass that flips such a flop, or moves it a few sites with its neighbours, until each line leaves a
track a via's half width inside the pin on both sides.
