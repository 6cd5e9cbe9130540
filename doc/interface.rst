Dalton-POL interface
====================

Dalton-POL takes packet descriptors from the packet switch, colors each one against the two token buckets of its
service, returns the color, and grants OSU payload blocks to the mapper for the bytes it has accepted. This document
gives what is seen at the ports and registers of the top level ``dalton_pol`` and of the slice partition
``pol_slice``. The internal structure is in the specification (Dalton-POL specification).

Conventions
-----------

Every interface but the ring runs on ``core_clk``. A transfer on a valid/ready interface happens in each cycle in
which both valid and ready are high at the rising edge. A cycle count between two events at the pins counts the
rising edges of ``core_clk`` from the edge that samples the first event to the edge that launches the second, plus
one. Bit 0 is the least significant bit of every field. Reserved bits read as zero and are ignored on write.

A service number is 12 bits. Bits [11:9] select the slice and bits [8:0] are the local service of that slice. The
top level is built with ``NUM_SLICES`` of 6 or 8, and the integration notes name the build that is delivered. The
ports are eight slices wide in both builds, and the ports of a slice that is not built are idle.

Top-level ports
---------------

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 12 50

   * - port
     - dir
     - width
     - clock
     - function
   * - ``core_clk``
     - in
     - 1
     -
     - core clock, 900 MHz
   * - ``core_rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``ring_clk``
     - in
     - 1
     -
     - ring clock, 100 MHz, asynchronous to ``core_clk``
   * - ``ring_rst_n``
     - in
     - 1
     - async
     - ring reset, active low
   * - ``desc_valid``
     - in
     - 8
     - core
     - one per input port
   * - ``desc_data``
     - in
     - 384
     - core
     - 48 bits per input port, port p at [48p+47:48p]
   * - ``desc_ready``
     - out
     - 8
     - core
     - registered
   * - ``color_valid``
     - out
     - 8
     - core
     - one per slice, a one-cycle pulse for each decision
   * - ``color_data``
     - out
     - 176
     - core
     - 22 bits per slice, slice j at [22j+21:22j]
   * - ``grant_valid``
     - out
     - 8
     - core
     - one per slice
   * - ``grant_data``
     - out
     - 256
     - core
     - 32 bits per slice, slice j at [32j+31:32j]
   * - ``grant_ready``
     - in
     - 8
     - core
     - one per slice
   * - ``slot_pulse``
     - in
     - 8
     - core
     - one per slice, high for one cycle per mapper slot
   * - ``ring_in_valid``
     - in
     - 1
     - ring
     - flit valid
   * - ``ring_in_data``
     - in
     - 16
     - ring
     - flit
   * - ``ring_out_valid``
     - out
     - 1
     - ring
     - flit valid, registered
   * - ``ring_out_data``
     - out
     - 16
     - ring
     - flit, registered
   * - ``time_value``
     - out
     - 32
     - core
     - tick count, registered
   * - ``scan_en``
     - in
     - 1
     - core
     - scan shift enable
   * - ``test_mode``
     - in
     - 1
     - static
     - test mode: clock gates open, resets taken from the pins
   * - ``scan_in``
     - in
     - 36
     - core
     - chain inputs, four per slice (slice j at [4j+3:4j]) and four for the top at [35:32]; in the eight-slice
       block slice j's four stand on the die edge beside it, north for slices 0 to 3 and south for 4 to 7
   * - ``scan_out``
     - out
     - 36
     - core
     - chain outputs, numbered and placed as ``scan_in``

``dalton_pol`` has two parameters. ``NUM_SLICES`` (6 or 8, default 6) is the number of slices built. Its default is
the macro ``DALTON_POL_NUM_SLICES`` when that is defined. ``RING_ID``
(default 5) is the block's address on the register ring.

Descriptor
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - [11:0]
     - service
     - service number; [11:9] select the slice
   * - [25:12]
     - length
     - packet length in bytes, 1 to 16,383
   * - [27:26]
     - color
     - pre-color: 0 green, 1 yellow, 2 red, 3 malformed
   * - [47:28]
     - tag
     - returned with the color, not interpreted

Color decision
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - [1:0]
     - color
     - 0 green, 1 yellow, 2 red
   * - [21:2]
     - tag
     - the descriptor's tag

``color_valid`` has no ready. Each decision is a one-cycle pulse on the color port of the slice that the
descriptor's service selects.

Grant
~~~~~

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - [11:0]
     - service
     - service number, with the slice number in [11:9]
   * - [21:12]
     - bytes
     - bytes granted, 1 to ``BLOCK_BYTES``
   * - [31:22]
     - slot
     - wheel slot visited by the slot pulse that made the grant

Ring flit and message
~~~~~~~~~~~~~~~~~~~~~

A ring message is six flits on six consecutive cycles of ``ring_clk`` with ``ring_in_valid`` high. Messages are
separated by at least one cycle with ``ring_in_valid`` low. A message whose valid drops before its sixth flit is
discarded, and a run of valid flits longer than six is discarded whole.

.. list-table::
   :header-rows: 1

   * - flit
     - bits
     - field
   * - 0
     - [15:14]
     - kind: 0 read request, 1 write request, 2 response accepted, 3 response not accepted
   * - 0
     - [13:8]
     - block: the destination of a request, the responder of a response
   * - 0
     - [7:0]
     - tag, returned in the response
   * - 1
     - [15:0]
     - register address
   * - 2 to 5
     - [15:0]
     - data [63:48], [47:32], [31:16] and [15:0]

Slice ports
-----------

``pol_slice`` has the interfaces of one slice column of the top, plus the register bus and the tick. Every input and
output of the slice is registered at the slice edge.

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 62

   * - port
     - dir
     - width
     - function
   * - ``core_clk``
     - in
     - 1
     - core clock
   * - ``core_rst_n``
     - in
     - 1
     - reset, active low, synchronous to ``core_clk`` (the top's synchronized reset)
   * - ``test_mode``
     - in
     - 1
     - test mode
   * - ``scan_en``
     - in
     - 1
     - scan shift enable
   * - ``scan_in``
     - in
     - 4
     - chain inputs
   * - ``scan_out``
     - out
     - 4
     - chain outputs
   * - ``desc_valid``
     - in
     - 1
     - descriptor valid
   * - ``desc_data``
     - in
     - 48
     - descriptor, as at the top
   * - ``desc_ready``
     - out
     - 1
     - registered
   * - ``color_valid``
     - out
     - 1
     - decision pulse
   * - ``color_data``
     - out
     - 22
     - decision, as at the top
   * - ``grant_valid``
     - out
     - 1
     - grant valid
   * - ``grant_data``
     - out
     - 32
     - grant, as at the top but with service bits [11:9] zero
   * - ``grant_ready``
     - in
     - 1
     - grant ready
   * - ``slot_pulse``
     - in
     - 1
     - slot pulse
   * - ``time_now``
     - in
     - 12
     - low 12 bits of the tick count
   * - ``reg_req_valid``
     - in
     - 1
     - register request, a one-cycle pulse
   * - ``reg_req_write``
     - in
     - 1
     - 1 for a write
   * - ``reg_req_addr``
     - in
     - 12
     - slice register address
   * - ``reg_req_wdata``
     - in
     - 64
     - write data
   * - ``reg_resp_valid``
     - out
     - 1
     - response, a one-cycle pulse
   * - ``reg_resp_rdata``
     - out
     - 64
     - read data, zero for a write
   * - ``reg_ready``
     - out
     - 1
     - high once the slice's memory clear has finished

The slice answers every register request with exactly one response, within 40 cycles. The top keeps at most one
request outstanding across all slices.

Normal operation
----------------

Descriptors and colors
~~~~~~~~~~~~~~~~~~~~~~

Each input port accepts a descriptor in any cycle in which ``desc_ready`` is high. The top sends it to the slice
that its service selects. Descriptors from one input port to one slice keep their order. Where several input ports
hold descriptors for the same slice, the slice's allocator takes one per cycle in round-robin order over the ports,
starting after the port it took last. A port's two entries leave in order, so a descriptor waits behind a head
that waits for its slice, whatever its own slice.

A slice takes one descriptor every two cycles at most (450 million per second). Descriptors for one slice are
colored in the order in which the slice accepted them. A descriptor that meets no contention is colored 9 cycles
after it was sampled at the pin: its ``color_valid`` pulse is in the ninth cycle after the cycle in which
``desc_valid`` and ``desc_ready`` were high.

The color port of a built slice carries at most one decision every two cycles, except after a grant debit that
delays a descriptor: the descriptor behind it may then be colored in the next cycle. Two decisions in consecutive cycles therefore
occur only when the second is in the 13th cycle after a cycle in which that slice's ``slot_pulse`` was sampled.

``desc_ready`` of a port falls when its two-entry input buffer is full. It is low throughout a core reset and until
the memory clear of every slice has finished.

Color decision
~~~~~~~~~~~~~~

Each service has a committed bucket (C) and an excess bucket (E). Both refill continuously from the tick count, and
every decision uses at most the burst (min(burst, tokens + F)). The decision follows the color-aware mode of RFC 4115 (A Differentiated Service Two-Rate,
Three-Color Marker with Efficient Handling of in-Profile Traffic), with the tokens and the length both counted in
the bucket's own unit:

.. list-table::
   :header-rows: 1

   * - condition, in order
     - color
     - effect
   * - pre-color 3, or length 0
     - red
     - none
   * - pre-color green and length fits in C
     - green
     - C less the length
   * - pre-color green or yellow, and length fits in E
     - yellow
     - E less the length
   * - otherwise
     - red
     - none

A green or yellow decision that would take the service's backlog above 1,048,575 bytes is changed to red, and no
tokens are taken. A green or yellow descriptor adds its length to the backlog. Every descriptor, of any color,
first refills both buckets to its tick and sets the service's last update.

Refill
~~~~~~

For bucket X with rate mantissa m and exponent e, the rate is R = m x 2^e tokens per 4,096 ticks. A tick is 32
``core_clk`` cycles. An operation at tick ``now`` on a service last updated at tick ``last`` (both 12 bits) refills

    F = floor(R x now / 4096) - floor(R x last / 4096) + (R if now < last, else 0)

and the bucket becomes min(burst, tokens + F). The difference of floors carries every fraction of a token from one
update to the next, so a service loses no refill however often it is updated. The block refreshes every service at
least once every 1,100 ticks, so that ``now - last`` never wraps.

The tick of an operation is known at the pins. A color decision whose ``color_valid`` pulse is in cycle c was made
at the tick ``time_value[11:0]`` that the pins showed in cycle c - 7.

Units
~~~~~

A burst byte of the parameters holds an exponent b in [7:4] and a mantissa n in [3:0]. The burst is
(16 + n) x 2^b bytes, from 16 bytes to 1,015,808 bytes. The bucket counts tokens of 2^(b-11) bytes, so the burst is
always (16 + n) x 2^11 tokens and the 16-bit token field holds it. A length of L bytes is L x 2^(11-b) tokens for b
up to 11, and L divided by 2^(b-11) and rounded up for larger b. A length of more than 65,535 tokens never fits.

Grants
~~~~~~

Each slice grants at most one payload block per ``slot_pulse`` of its own. ``slot_pulse`` may rise at most once
every 6 cycles, which at the reset value of ``BLOCK_BYTES`` (192) is 230 Gb/s per slice. A grant carries
min(backlog, ``BLOCK_BYTES``) of the service's backlog, which it debits. Grants of one slice leave in the order of
the slots that made them. A service with backlog is granted about once every ``interval`` slots, where ``interval``
is its OSU interval.

The OSU interval word holds an exponent k in [15:12] and a mantissa j in [11:0]. The interval is j x 2^k / 256
slots. A value below one slot counts as one slot, and a value above 64,512 slots counts as 64,512. The wheel places
the next grant of a service ``floor(interval)`` or ``floor(interval) + 1`` slots after its previous nominal slot,
the latter with a probability equal to the fraction of the interval, from a pseudo-random sequence. Over n grants
the mean interval therefore lies within 2/sqrt(n) slots of the configured interval (four standard deviations),
apart from the displacement of the first and last grant of the window. A service that is moved by a
collision keeps its nominal slots, so collisions add jitter but take no rate, as long as the slice's services ask
for no more than its slots and no service is moved by more than 63 slots. A service moved further loses the slots
beyond 63 once.

A service enters the wheel when a green or yellow descriptor finds it without an entry. It is first served at the
first free slot after the last slot visited. When a grant debit finds no backlog, the service sends no grant for
that slot. It keeps its entry for one more interval, and leaves the wheel if it has still no backlog when next due.

Slot pulses and held grants
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each slice has four grant places, counting grants still being computed. A place is freed when its grant passes
into the top's grant path, which holds one or two more. A ``slot_pulse`` that arrives while all four places are
taken is skipped: the wheel does not advance, no grant is made for it, and ``SKIPPED_SLOTS`` counts it. So while
``grant_ready`` is held low, five or six grants wait before pulses are skipped. While ``grant_ready`` is low the
grant on the port stays unchanged.

Register ring
~~~~~~~~~~~~~

A request whose block field equals ``RING_ID`` and whose kind is 0 or 1 is taken off the ring and answered by a
response message, kind 2 (accepted) or 3 (not accepted), with the same tag and address. A read response carries the
register's value in its data flits. A write response and a not-accepted response carry zero data. Every other
message is forwarded to ``ring_out`` unchanged, two ``ring_clk`` cycles after it arrived.

The ring master keeps at most one request outstanding on the whole ring. A response leaves once no forwarded message
is in progress and ``ring_out`` was idle in the cycle before. A message whose first flit would leave on ``ring_out``
during the second to sixth flit of a response, or in the idle cycle after it, is discarded whole. A message that
would start in the same cycle as a response goes first, and the response waits. A request for the block whose first
flit arrives while another is in progress, from that request's first flit until flit 4 of its response is on
``ring_out``, is discarded. The
block decides at flit 0 whether to forward a message, and forwards a run of any length.

A request is answered as not accepted while the core domain is in reset or clearing its memories, and when a core
reset is asserted while the request is in progress, at least 5 ``ring_clk`` cycles before its response starts to
leave. A response that has started leaves whole. A write of ``ERROR_COUNT`` clears it, and descriptors for absent
slices counted in the same cycle are added after the clear.

Register map
------------

A ring address holds a target in [15:12] and a local address in [11:0]. Targets 0 to 7 are the slices and target 8
is the top. A request to a slice that is not built, to another target, or to an unlisted address is accepted: a read
returns zero and a write has no effect. All registers are 64 bits wide on the ring.

Slice registers
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 18 20 8 54

   * - address
     - name
     - access
     - content
   * - 0x000 + s
     - ``PARAM[s]``
     - rw
     - parameters of local service s (0 to 511), below
   * - 0x200 + s
     - ``BUCKET[s]``
     - rw
     - bucket state of service s; a write sets the two token fields and sets the last update to the current tick;
       token values above the burst read back as written until the next operation on the service, which clamps them
       to the burst
   * - 0x400
     - ``BLOCK_BYTES``
     - rw
     - [9:0] payload block size in bytes, reset 192; a value of 0 counts as 1
   * - 0x401
     - ``SKIPPED_SLOTS``
     - r
     - [31:0] slot pulses skipped since reset, saturating

``PARAM[s]``:

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - [15:0]
     - committed rate: exponent [15:12], mantissa [11:0]
   * - [31:16]
     - excess rate: exponent [31:28], mantissa [27:16]
   * - [39:32]
     - committed burst: exponent [39:36], mantissa [35:32]
   * - [47:40]
     - excess burst: exponent [47:44], mantissa [43:40]
   * - [63:48]
     - OSU interval: exponent [63:60], mantissa [59:48]

``BUCKET[s]``:

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - [15:0]
     - committed tokens
   * - [31:16]
     - excess tokens
   * - [43:32]
     - last update, ticks
   * - [63:44]
     - backlog, bytes

A read of ``BUCKET[s]`` returns the state after every operation on the service that the slice took before the read.
A write of ``BUCKET[s]`` leaves the backlog as it is, because the backlog and the service's wheel entry must agree.
After reset both parameter and bucket words are zero: rates of zero, the smallest bursts, and empty buckets.

Top registers
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 18 20 8 54

   * - address
     - name
     - access
     - content
   * - 0x000
     - ``ERROR_COUNT``
     - rw
     - [31:0] descriptors for a slice that is not built, saturating; any write clears it
   * - 0x001
     - ``BUILD``
     - r
     - [3:0] ``NUM_SLICES``, [13:8] ``RING_ID``

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - case
     - outcome
   * - two operations on one service in adjacent cycles (descriptors, a descriptor and a grant debit, a refresh)
     - each sees every result of the operations that the slice took before it, whatever the distance
   * - a register write to ``PARAM[s]`` or ``BUCKET[s]`` against traffic on s
     - ordered with the traffic: operations taken after the write use the new value, those taken before use the old
   * - a register read of ``BUCKET[s]`` against traffic on s
     - returns the state after the operations taken before it
   * - a slot pulse sampled two cycles before a descriptor for the same slice
     - the grant debit of the slot goes first, and the descriptor is colored 10 cycles after its transfer (no longer
       uncontended); a pulse sampled one cycle before the descriptor or in the same cycle comes after it
   * - two services due in one slot (calendar collision)
     - the later one is placed in the first free slot after its target and keeps its nominal slot
   * - a slot with nothing due
     - the first due entry in the rest of the same wheel word or in the next word is served instead
   * - several input ports to one slice (crossbar contention)
     - round robin over ports, one per cycle; order kept per port
   * - a descriptor for a slice that is not built
     - colored red on the color port of that slice number in the second cycle after its transfer at the pin, one
       cycle later for each descriptor that the round robin for that slice number takes before it, and counted in
       ``ERROR_COUNT``
   * - a held grant and further slot pulses
     - five or six grants wait; pulses beyond that are skipped and counted
   * - a descriptor whose service has an entry and zero backlog after an empty debit
     - the entry stays and is served at its next slot
   * - a grant debit that finds no backlog while a descriptor for the service is in the pipe behind it
     - the debit sends no grant; the descriptor's bytes are granted at the service's next slot
   * - a core reset during a descriptor, color or grant transfer
     - the transfer is lost; no port of the core domain takes a transfer until the reset and the memory clear end
   * - a core reset during a register request
     - answered as not accepted when the reset is asserted at least 5 ``ring_clk`` cycles before the response starts
       to leave; a response that has started leaves whole
   * - a ring reset during a ring message or a register request
     - the message and any response are lost; the core completes a request it has already taken, and its response is
       discarded
   * - a request during the core's reset or memory clear
     - answered as not accepted, so the master can retry

Resets
------

Either reset is asserted asynchronously and released through a synchronizer in its own domain. A reset of one domain
alone clears both sides of every crossing between the domains, so the other domain keeps running and starts again
from empty crossings.

.. list-table::
   :header-rows: 1
   :widths: 18 32 50

   * - reset
     - minimum length
     - effect
   * - ``core_rst_n``
     - 32 ``core_clk`` cycles and 3 rising edges of ``ring_clk``
     - clears every core register, then writes zero into every word of the eight memories of each slice, which ends at
       most 300 cycles after release; ``desc_ready`` rises when this ends
   * - ``ring_rst_n``
     - 3 rising edges of ``ring_clk`` and 8 ``core_clk`` cycles
     - clears the ring controller and both sides of the ring crossings; traffic is not affected

Counting the first rising edge of ``ring_clk`` at which ``ring_rst_n`` is high as edge 1, the ring controller takes
a message whose flit 0 is sampled at edge 4 or later and discards one sampled at edge 2 or earlier. At edge 3 either
can happen, because the synchronizer may resolve either way. After ``core_rst_n`` rises, ``desc_ready`` rises within 300 cycles, and a
descriptor sampled in the first cycle in which it is high is taken. ``time_value`` restarts from zero.

Slot pulses are taken during the memory clear too. Counting the first rising edge of ``core_clk`` at which
``core_rst_n`` is high as edge 1, a pulse sampled at edge 5 or later is taken and one sampled at edge 3 or earlier is
ignored. At edge 4 either can happen, for the same reason as on the ring. The first pulse taken visits slot 0.

In ``test_mode`` both resets are taken straight from their pins and every clock gate is open.
