==================================
Lifou-SG interface specification
==================================

Lifou-SG presents two interfaces in two asynchronous clock domains. In the ``core_clk`` domain a
descriptor stream enters on the west edge and leaves, with its verdict, on the east edge. In the
``ring_clk`` domain a node on the chip's register ring gives the host the block's configuration,
counts, counters, host commands and event queue. This document gives what is seen at every port
and register. How the block produces it is described in the *Lifou-SG specification*.

Ports
=====

Every output is driven from a register. Ports are listed in the order of the module header of
``lifou_sg``.

.. list-table::
   :header-rows: 1
   :widths: 22 6 7 12 8 45

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Description
   * - ``core_clk``
     - in
     - 1
     -
     - west
     - Core clock, 889 ps.
   * - ``core_rst_n``
     - in
     - 1
     - core_clk
     - west
     - Core reset, synchronous, active low.
   * - ``desc_in_valid``
     - in
     - 1
     - core_clk
     - west
     - A descriptor is present on ``desc_in_data``.
   * - ``desc_in_data``
     - in
     - 128
     - core_clk
     - west
     - Descriptor.
   * - ``desc_out_valid``
     - out
     - 1
     - core_clk
     - east
     - A descriptor and its verdict are present.
   * - ``desc_out_data``
     - out
     - 128
     - core_clk
     - east
     - The descriptor as it entered. Zero while ``desc_out_valid`` is 0.
   * - ``desc_out_verdict``
     - out
     - 8
     - core_clk
     - east
     - Verdict. Zero while ``desc_out_valid`` is 0.
   * - ``ring_clk``
     - in
     - 1
     -
     - north
     - Ring clock, 5 ns, asynchronous to ``core_clk``.
   * - ``ring_rst_n``
     - in
     - 1
     - ring_clk
     - north
     - Ring reset, synchronous, active low.
   * - ``ring_in_valid``
     - in
     - 1
     - ring_clk
     - north
     - A ring word is present.
   * - ``ring_in_sof``
     - in
     - 1
     - ring_clk
     - north
     - The word is a frame header.
   * - ``ring_in_data``
     - in
     - 32
     - ring_clk
     - north
     - Ring word.
   * - ``ring_out_valid``
     - out
     - 1
     - ring_clk
     - north
     - A ring word is present.
   * - ``ring_out_sof``
     - out
     - 1
     - ring_clk
     - north
     - The word is a frame header.
   * - ``ring_out_data``
     - out
     - 32
     - ring_clk
     - north
     - Ring word. Zero while ``ring_out_valid`` is 0.
   * - ``scan_en``
     - in
     - 1
     -
     - south
     - Scan shift enable. 0 in functional operation.
   * - ``scan_in``
     - in
     - 17
     -
     - south
     - Scan chain inputs, one per chain.
   * - ``scan_out``
     - out
     - 17
     -
     - south
     - Scan chain outputs, one per chain.

Descriptor stream
=================

Formats
-------

.. list-table:: Descriptor
   :header-rows: 1
   :widths: 20 25 55

   * - Bits
     - Field
     - Meaning
   * - 127:122
     - function
     - Sending function, 0 to 63.
   * - 121:110
     - VLAN
     - VLAN, part of the key.
   * - 109:62
     - MAC
     - Source MAC address.
   * - 61:30
     - IPv4
     - Source IPv4 address, part of the key.
   * - 29:0
     - tag
     - Passed through, not read.

The key of a descriptor is {VLAN, IPv4}, 44 bits with VLAN high.

.. list-table:: Verdict
   :header-rows: 1
   :widths: 12 18 70

   * - Bits
     - Field
     - Meaning
   * - 2:0
     - action
     - 0 permit, 1 learned, 2 moved, 3 spoof drop, 4 quota drop, 5 flap-locked. Values 6 and 7
       do not occur.
   * - 3
     - drop
     - 1 for actions 3, 4 and 5.
   * - 4
     - hit
     - A binding of the key was found.
   * - 5
     - static
     - The selected binding is static.
   * - 6
     - stash
     - The selected copy is in the stash or a relocation register, not the table.
   * - 7
     - event
     - An event for this descriptor was written to the event queue.

Timing
------

A descriptor is taken at a rising edge of ``core_clk`` at which ``desc_in_valid`` is 1. There is no
backpressure, and descriptors may arrive on every edge. A descriptor taken at edge *n* appears on
``desc_out_*`` after edge *n* + 7, so the receiver samples it at edge *n* + 8. The latency is
exactly 7 cycles for every descriptor, and the order is kept. ``desc_out_data`` equals
``desc_in_data``. Descriptors are not taken during a core reset and the table clear that follows
it, as given under Reset behaviour.

Verdicts are decided in descriptor order. A descriptor is judged after every descriptor ahead of
it, so two descriptors of one key on consecutive edges see each other's effect.

Verdict bit 6 is 1 for a descriptor of a key that a descriptor taken 1 to 8 cycles earlier learned
or moved, unless a static copy of the key was selected. After that it clears once the engine has
written the binding into the table and released the stash entry, which depends on the engine's
load. It is also 1 for a key whose binding a relocation is moving.

Policy outcomes
===============

Let *f* be the descriptor's function and *m* its MAC. Hit select chooses one copy of the key: a
static copy first, then a stash copy, then a relocation register copy, then the table copy. A
usable stash entry means that more than one stash entry is free, or that the key already has an
entry, which a learn or move then reuses. An entry released while a relocation register is valid
(the entry of a walk's own commit) is counted as in use, in STATUS too, until the cycle after both
relocation registers are clear.

.. list-table::
   :header-rows: 1
   :widths: 26 14 12 20 28

   * - Condition
     - Action
     - Verdict
     - Effect
     - Counters
   * - No binding, COUNT[*f*] < LIMIT[*f*], usable stash entry
     - 1 learned
     - 0x81
     - COUNT[*f*] + 1, learn event
     - LEARN_COUNT
   * - No binding, otherwise
     - 4 quota drop
     - 0x0C
     - None
     - QUOTA_DROP_COUNT
   * - Binding with MAC *m* and function *f*
     - 0 permit
     - 0x10
     - Refresh if a table copy has age 1 to 3
     - None
   * - Static binding, MAC or function differs
     - 3 spoof drop
     - 0x3B
     - None
     - SPOOF_DROP_COUNT
   * - Dynamic binding, MAC or function differs, move count ≥ FLAP_THRESHOLD
     - 5 flap-locked
     - 0x9D
     - Flap event
     - FLAP_DROP_COUNT
   * - Dynamic binding, MAC or function differs, move count below FLAP_THRESHOLD,
       COUNT[*f*] < LIMIT[*f*], usable stash entry
     - 2 moved
     - 0x92
     - COUNT[*f*] + 1, move event, the binding becomes {*m*, *f*} with move count + 1
     - MOVE_COUNT
   * - Dynamic binding, MAC or function differs, move count below FLAP_THRESHOLD, otherwise
     - 4 quota drop
     - 0x1C
     - None
     - QUOTA_DROP_COUNT

The verdict column gives the value for a table copy with the event written. Bit 5 is added for a
static binding, bit 6 for a stash or relocation register copy, and bit 7 is clear when the queue
was full. A quota drop also counts in STASH_OVERFLOW_COUNT when the function was below its limit
and only the stash was short.

A moved binding keeps its key, takes MAC *m*, function *f*, age 0 and the move count plus one
(at most 15). The old function gets its unit back when the engine writes the move into the table,
so a move within one function (a MAC change) also needs one unit of room under the limit. A
function at its limit therefore cannot change the MAC of one of its bindings until it loses a
binding by expiry or delete.

Counts and limits
-----------------

COUNT[*f*] equals the number of dynamic bindings of *f* in the table plus the learns and moves of
*f* that the engine has not yet written into the table. When the engine is idle it equals the
dynamic bindings of *f*. Static bindings never count. The limit check of a descriptor uses the
count after every count change of earlier cycles, including the reservation of the descriptor one
cycle ahead, so consecutive learns of one function never pass its limit. Writing a LIMIT below the
current count removes nothing, and a LIMIT of 0 stops learning for that function.

Aging
-----

The sweep runs while SWEEP_INTERVAL is not 0. It starts one bucket visit every SWEEP_INTERVAL core
cycles, and 1,024 visits form a pass, so a pass takes at least 1,024 x SWEEP_INTERVAL cycles. A
write that changes SWEEP_INTERVAL restarts the count, so the next visit is due SWEEP_INTERVAL
cycles after the core takes the write, whether the interval was raised or lowered. A write of the
value it already holds leaves the count running. A due visit waits until the engine is free, and
due visits do not add up, so when a visit takes longer than SWEEP_INTERVAL cycles, as it always
does at 1, the sweep runs as fast as the engine allows. A stop and a new interval continue the pass
where it stopped. Each visit lowers every nonzero move count in the bucket by one, adds one to the
age of every dynamic binding below age 3, and expires a dynamic binding that is already at age 3. A
permit from a table copy refreshes the binding to age 0. A dynamic binding therefore expires
between 3 and 4 passes after its last permit. An expiry returns one unit to its function, counts in
EXPIRE_COUNT and posts no event. Static bindings never expire, and stash copies do not age.

A binding is not expired while its key has a stash entry, while a refresh for it is queued, or
while a descriptor that read its bucket is still in the pipeline. When a refresh request is lost
because the refresh queue is full, REFRESH_LOST_COUNT counts it, STATUS bit 16 is set, and no
binding expires in that pass or the next. With the sweep stopped, as after reset, bindings never
expire and move counts never fall, so a flap lock stays until the binding is deleted.

Host commands
=============

The host writes the binding into HOST_IPV4, HOST_VLAN, HOST_MAC_LOW, HOST_MAC_HIGH and
HOST_FUNCTION and then writes the operation into HOST_CMD bits 1:0. HOST_CMD bit 31 reads 1 until
the command completes, and bits 2:0 then give its result.

.. list-table::
   :header-rows: 1
   :widths: 18 52 30

   * - Operation
     - Effect
     - Results
   * - 1 static insert
     - The key becomes a static binding of the given MAC and function. A dynamic binding of the
       key, and a learn or move of it not yet in the table, are replaced, and each returns its
       unit to its function.
     - 1 done, 3 stash full
   * - 2 delete
     - The key is removed from the table and the stash. A dynamic binding returns its unit, a
       static one changes no count.
     - 1 done, 2 not found

A write of operation 0 or 3, or any write while a command is busy, starts nothing. A static insert
ends with stash full, and changes nothing, when the key has no stash entry and the stash has no
usable entry. Every descriptor taken after HOST_CMD bit 31 has read 0 is judged with the command's
effect.

Events
======

.. list-table:: Event word
   :header-rows: 1
   :widths: 15 25 60

   * - Bits
     - Field
     - Meaning
   * - 63:62
     - type
     - 1 learn, 2 move, 3 flap-locked. 0 only in the word returned for an empty queue.
   * - 61:56
     - function
     - The descriptor's function.
   * - 55:50
     - found function
     - The selected binding's function, 0 for a learn.
   * - 49:44
     - zero
     -
   * - 43:32
     - VLAN
     - The descriptor's VLAN.
   * - 31:0
     - IPv4
     - The descriptor's IPv4 address.

The queue holds 256 events in the order of their descriptors. A learned, moved or flap-locked
verdict pushes one event. When the queue is full the event is dropped, EVENT_DROP_COUNT counts
it, and verdict bit 7 is 0. A read of EVENT_POP removes the oldest event and returns its bits
63:32, and EVENT_LOW then returns bits 31:0 of the same event. A pop of an empty queue returns 0
and sets EVENT_LOW to 0. EVENT_LEVEL gives the number of events queued.

Register ring
=============

Frames
------

A frame is a header word, with ``ring_in_sof`` 1, followed by a data word, with ``ring_in_sof`` 0,
on the next ring cycle. The node treats the next valid word after a header as its data word.

.. list-table:: Header word
   :header-rows: 1
   :widths: 15 20 65

   * - Bits
     - Field
     - Meaning
   * - 31:24
     - hop count
     - Nodes still to pass before the addressed one.
   * - 23
     - write
     - 1 write, 0 read.
   * - 22
     - served
     - Set by the node that served the frame.
   * - 17:16
     - response
     - 0 none, 1 ok, 2 no such register. Set by the serving node.
   * - 15:0
     - address
     - Node register address.

Other header bits are passed unchanged. The node passes every valid word on through one register.
A word sampled at ring edge *j* is driven on ``ring_out_*`` after edge *j*, and for a word with
``ring_in_valid`` 0 the node drives ``ring_out_valid`` 0 and zero data.

- A served frame is passed unchanged.
- An unserved frame with a hop count other than 0 is passed with the hop count less one.
- An unserved frame with hop count 0 is served by this node. The header leaves with served set and
  the response set. A read replaces the data word with the register's value. A write updates the
  register and passes the data word unchanged.
- A read of an address above 0x5, or a write of an address other than 0x1 to 0x3, gets response 2.
  The data word is then passed unchanged and no register changes.
- A data word with no header before it is passed unchanged. When a header follows a header, the
  first frame's register is neither read nor written.
- While ``ring_rst_n`` is low, ``ring_out_valid`` is 0 and nothing is served.

Node registers
--------------

Every node register is 32 bits wide. Unlisted bits, such as WIN_ADDR bits 31:16, read 0 and are
ignored on write.

.. list-table::
   :header-rows: 1
   :widths: 8 16 12 14 50

   * - Addr
     - Name
     - Access
     - Reset
     - Fields
   * - 0x0
     - ID
     - R
     - 0x4C534701
     - Constant.
   * - 0x1
     - WIN_ADDR
     - RW
     - 0
     - [15:0] core register address.
   * - 0x2
     - WIN_WDATA
     - RW
     - 0
     - [31:0] write data.
   * - 0x3
     - WIN_CTRL
     - W, reads 0
     -
     - A write starts a core access, [0] 1 write, 0 read. Ignored while WIN_STATUS busy is 1.
   * - 0x4
     - WIN_STATUS
     - R
     - 0
     - [0] busy, [1] done, [2] not ready, [3] error.
   * - 0x5
     - WIN_RDATA
     - R
     - 0
     - [31:0] data of the last read that completed.

Window
------

A core access is made by writing WIN_ADDR (and WIN_WDATA for a write), then WIN_CTRL, and reading
WIN_STATUS until busy is 0. A write to WIN_CTRL clears done, not ready and error and sets busy.
When the access ends, busy clears and one of these holds.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - WIN_STATUS
     - Meaning
   * - done 1, error 0
     - The access was made. After a read, WIN_RDATA holds the value.
   * - done 1, error 1
     - No such core register, or a write to a read-only one. Nothing changed and WIN_RDATA is kept.
   * - done 0, not ready 1, error 0
     - The core was in reset or clearing its table. The access was not made and WIN_RDATA is kept.

The node passes the access to the core by a four-phase request and acknowledge pair. The request
rises with the address, write flag and data already steady and keeps them steady until the
acknowledge rises. The core answers by raising the acknowledge with the read data and status
steady, and lowers it after the request falls. Each bit crosses through a two-flop synchronizer.
The core makes no access once its synchronized request has fallen, and an access cancelled so is
not made. After a ring reset the node raises no request until its synchronized acknowledge is low
and at least 4 ring cycles have passed.

Core registers
--------------

Every core register is 32 bits wide. Unlisted bits read 0 and are ignored on write. A read of an
unlisted address, or a write to a read-only register, ends with error and has no effect. A core
reset returns every core register to its reset value.

.. list-table::
   :header-rows: 1
   :widths: 12 22 8 10 48

   * - Addr
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000 + *f*
     - LIMIT[*f*], *f* = 0 to 63
     - RW
     - 4096
     - [12:0] learn limit of function *f*.
   * - 0x040 + *f*
     - COUNT[*f*]
     - R
     - 0
     - [12:0] dynamic bindings and reservations in flight of function *f*.
   * - 0x080
     - FLAP_THRESHOLD
     - RW
     - 4
     - [3:0] move count at which a mismatch is flap-locked. 0 locks every mismatch.
   * - 0x081
     - SWEEP_INTERVAL
     - RW
     - 0
     - [31:0] core cycles between bucket visits. 0 stops the sweep. A new value restarts the
       count.
   * - 0x082
     - HOST_CMD
     - RW
     - 0
     - Write [1:0] 1 static insert, 2 delete. Read [31] busy, [2:0] result of the last command
       (0 none, 1 done, 2 not found, 3 stash full), 0 while busy.
   * - 0x083
     - HOST_IPV4
     - RW
     - 0
     - [31:0] IPv4 of the command's key.
   * - 0x084
     - HOST_VLAN
     - RW
     - 0
     - [11:0] VLAN of the command's key.
   * - 0x085
     - HOST_MAC_LOW
     - RW
     - 0
     - [31:0] MAC bits 31:0.
   * - 0x086
     - HOST_MAC_HIGH
     - RW
     - 0
     - [15:0] MAC bits 47:32.
   * - 0x087
     - HOST_FUNCTION
     - RW
     - 0
     - [5:0] function.
   * - 0x088
     - EVENT_POP
     - R
     -
     - A read pops the oldest event and returns its bits 63:32, 0 when the queue is empty.
   * - 0x089
     - EVENT_LOW
     - R
     - 0
     - Bits 31:0 of the event of the last pop.
   * - 0x08A
     - EVENT_LEVEL
     - R
     - 0
     - [8:0] events queued.
   * - 0x08B
     - STATUS
     - R
     -
     - [0] clearing, [13:8] stash entries in use, [16] refresh lost in this or the previous
       sweep pass.
   * - 0x090
     - LEARN_COUNT
     - R
     - 0
     - Learned verdicts.
   * - 0x091
     - MOVE_COUNT
     - R
     - 0
     - Moved verdicts.
   * - 0x092
     - SPOOF_DROP_COUNT
     - R
     - 0
     - Spoof drop verdicts.
   * - 0x093
     - QUOTA_DROP_COUNT
     - R
     - 0
     - Quota drop verdicts.
   * - 0x094
     - FLAP_DROP_COUNT
     - R
     - 0
     - Flap-locked verdicts.
   * - 0x095
     - STASH_OVERFLOW_COUNT
     - R
     - 0
     - Quota drops caused by a full stash.
   * - 0x096
     - EVENT_DROP_COUNT
     - R
     - 0
     - Events dropped at a full queue.
   * - 0x097
     - INSERT_COUNT
     - R
     - 0
     - Stash entries written into the table (learn, move, static insert, victim).
   * - 0x098
     - EXPIRE_COUNT
     - R
     - 0
     - Bindings expired by the sweep.
   * - 0x099
     - RELOCATION_FAIL_COUNT
     - R
     - 0
     - Relocation walks that failed at the move limit or gave up a wait for a blocked bucket,
       whether the last victim took a stash entry or was dropped.
   * - 0x09A
     - REFRESH_LOST_COUNT
     - R
     - 0
     - Refresh requests lost to a full refresh queue.

The counters at 0x090 to 0x09A are 32 bits and wrap. STATUS bit 0 reads 1 only in a read that the
core takes at edge *R* + 257 or *R* + 258 after a core reset, as given under Core reset. STATUS
bits 13:8 read 0 when the engine is idle.

Reset behaviour
===============

Both resets are synchronous to their own clocks and active low. Each can be asserted alone, in
either order and in the middle of traffic.

Core reset
----------

Let *R* be the first rising edge of ``core_clk`` that samples ``core_rst_n`` high after it was
sampled low.

- From the first edge that samples ``core_rst_n`` low, ``desc_out_valid`` is 0. Descriptors taken
  within the 7 edges before it never appear.
- Descriptors presented at edges up to *R* + 259 are ignored and produce no output. The descriptor
  taken at *R* + 260 is the first processed, and it appears after edge *R* + 267.
- The table, the stash, the relocation registers, the counts, the event queue, the counters and
  every core register return to their reset values. The table is cleared during edges *R* to
  *R* + 259.
- The window and the event queue take the reset one edge after the pipeline, at the first edge
  that samples ``core_rst_n`` low plus one, and leave it one edge later. A window access that the
  core is serving at the first edge may therefore still be answered; the order of such an access
  and the reset is free.
- A window access that reaches the core during the reset waits. The core takes an access at the
  edge at which it copies the address, write flag and data. An access that the core takes up to
  edge *R* + 256 is answered not ready. One taken at *R* + 257 or *R* + 258 is made, and a STATUS
  read taken then returns bit 0 set.
- The ring node keeps passing and serving frames, and its registers keep their values.

Ring reset
----------

- While ``ring_rst_n`` is sampled low, ``ring_out_valid`` is 0 and no word is passed or served.
  Frames that enter then are lost.
- The node registers return to their reset values, and the request to the core falls.
- The first word sampled with ``ring_rst_n`` high is passed or served normally. A window access
  started then waits until the synchronized acknowledge is low and 4 ring cycles have passed.
- The core pipeline, the table and the core registers are not affected.

Scan ports
==========

The block has 17 scan chains. Chains 0 to 15 are on ``core_clk`` and chain 16 is on ``ring_clk``.
``scan_in[i]`` and ``scan_out[i]`` are the ends of chain *i*. In shift, ``scan_en`` is 1 and both
clocks run at 100 MHz. While ``scan_en`` is 1 every clock gate is open and every SRAM has its chip
enable held low, so the macros keep their contents. The chain lengths and their inversion are
recorded in the README from the scan stitch run. In the RTL ``scan_out`` is tied low and
``scan_in`` is unread until the flow stitches the chains.

Concurrent requests
===================

The table gives the outcome wherever two requests can meet on one address or resource, or says
that the order is free.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Requests
     - Outcome
   * - A lookup and the engine on one bank
     - The lookup always reads its buckets and never waits. The engine gets a way only when the
       lookup takes held rows there, when the engine's group differs from the lookup's, or when no
       descriptor is valid, and otherwise waits. The order of an engine write and a lookup of the
       same bucket is free. The verdict is the same either way, because the binding stays in the
       stash or a relocation register until 3 cycles after its table write.
   * - A reservation and an engine decrement on one count
     - Both are applied in the same cycle. The limit check of the descriptor uses the count
       before that cycle's decrement, so the decrement makes room from the next descriptor on.
   * - Two learns of one function on consecutive cycles
     - The second is checked against the count that includes the first's reservation.
   * - A learn and a full stash
     - Quota drop (0x0C), no reservation and no event. QUOTA_DROP_COUNT counts it, and
       STASH_OVERFLOW_COUNT too when the function was below its limit. An entry taken by the
       descriptor one cycle ahead is already counted as used. An entry freed in the same cycle
       counts as free from the next cycle. A learn or move of a key that has an entry reuses it
       and is not dropped.
   * - A move and a sweep on one key
     - The key has a stash entry, so the sweep does not expire it. The order of the visit and the
       move's table write is free. The moved binding ends with age 0 or 1, and with the move
       count from the move's verdict, possibly lowered by one by this pass.
   * - An event push and a host pop
     - The push takes the queue first. The pop waits for a cycle without a push, at most 256
       cycles, because a full queue takes no push. A push at a full queue is dropped even while a
       pop is waiting, and the pop proceeds in that cycle.
   * - A ring access while the core is in reset
     - Node registers are read and written normally. A window access waits while the core is in
       reset and is then answered not ready, since the table clear follows every core reset.
   * - A core reset alone
     - As given under Core reset. A window access whose acknowledge had already risen completes
       with its answer from before the reset. Any other access in progress is answered not ready.
   * - A ring reset alone
     - As given under Ring reset. A core access that the core has not yet acknowledged is
       cancelled and not made. A pop that had already read its event keeps it, EVENT_LEVEL counts
       it, and the next pop returns it. An access that the core had acknowledged was made, and its
       result is lost with the node registers.
   * - A learn of a key and a move of it on the next cycle
     - Learned (0x81), then moved with bit 6 (0xD2) from the learn's copy. The key keeps one
       stash entry, and the binding ends with the second function and move count 1. The first
       function's reservation is returned for descriptors taken two or more cycles after the move,
       when no engine decrement waits ahead of it. COUNT of the first function is then back to
       its earlier value and COUNT of the second is one higher.
   * - A host static insert and a descriptor of the same key with another function or MAC
     - A descriptor judged before the insert reached the stash may be moved or learned. The
       insert replaces that move or learn and returns its unit, as it reaches the stash, or as
       the engine writes the insert over the binding if the move or learn is already in the
       table. The key ends static with the inserted MAC and function, and every descriptor taken
       after the command completes gets spoof drop (0x3B, or 0x7B while the static copy is still
       in the stash).
   * - A host static insert over a learned binding
     - The old function gets one unit back. The static binding counts against no limit.
   * - A host delete and a static binding
     - No count changes.
   * - A host delete and a learn of the same key
     - The order is free. The key ends either absent or learned by the descriptor, and COUNT
       matches the outcome.
   * - A register write and descriptors in flight
     - A LIMIT or FLAP_THRESHOLD write applies to descriptors judged after it. For descriptors in
       the pipeline when the write lands, the order is free.
   * - Two flows that alternate cycle by cycle with buckets in the same groups
     - Each way holds both flows' buckets, so each lookup leaves its way's banks to the engine and
       learns go on at the normal rate. Three or more flows that rotate so still hold the engine
       off those groups. Their learns then wait in the stash, and a host delete of a key with a
       bucket in those groups stays busy until they stop. A cycle with no valid descriptor grants
       both ways, so waiting work completes within a few such cycles.
   * - A new window request after a ring reset while an older access is still pending in the core
     - The older access is cancelled when the core sees its request fall, before the node raises
       the new request. Every acknowledge therefore answers the request it belongs to, and a
       cancelled pop keeps its event for the next pop.
   * - A lookup and a relocation of its key
     - The lookup finds the binding in its bank, its other bucket or a relocation register, with
       bit 6 set while a register holds it.
