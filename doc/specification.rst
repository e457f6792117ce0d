========================
Lifou-SG specification
========================

Function
========

Lifou-SG checks the source of every host-transmit packet of a 400 GbE SmartNIC against a table of
learned and static IPv4 bindings. It sits between the header parser and the classifier. It takes
one 128-bit descriptor per core cycle with no backpressure and returns the same descriptor with an
8-bit verdict exactly 7 cycles later. The verdict is one of permit, learned, moved, spoof drop,
quota drop and flap-locked.

The block is hardened as one flat level, ``lifou_sg``, in ASAP7. The core clock ``core_clk`` runs
at 1.125 GHz (889 ps) and the register-ring clock ``ring_clk`` at 200 MHz, asynchronous to it. The
design holds about 50,000 standard cells and 17 SRAM macros as placed. A partition would add
abstracts, budgets, a shared IR allowance and flat timing for no gain at this size, so the table,
the pipeline and the ring node are placed together.

What is seen at the ports and registers is specified in the *Lifou-SG interface specification*.
This document describes how the block produces it.

Units
=====

.. list-table::
   :header-rows: 1
   :widths: 18 22 60

   * - Unit
     - Modules
     - Work
   * - Hash
     - ``lsg_hash``
     - Two 9-bit cuckoo indices over the 44-bit key {VLAN, IPv4}.
   * - Table
     - ``lsg_tile`` (8), ``lsg_stash``
     - 4,096 bindings in sixteen 256x128 banks, the held rows, the slot compares, the stash and
       the two relocation registers.
   * - Policy
     - ``lsg_policy``
     - Limits and counts of 64 functions, move counting, flap lock and the verdict.
   * - Maintenance engine
     - ``lsg_engine``
     - Learn and move commits with cuckoo relocation, refresh write-backs, the aging sweep,
       static inserts and deletes from the host, and the table clear after reset.
   * - Ring node
     - ``lsg_ring_node``, ``lsg_window``, ``lsg_event_queue``
     - The node on the 32-bit register ring, the indirect window into the core registers, and
       the event queue in one 256x64 SRAM.

The pipeline, the bank grant and hit select are in ``lsg_core``. SRAMs, clock gates and
synchronizers are used only through the wrappers ``lsg_sram_256x128``, ``lsg_sram_256x64``,
``lsg_icg`` and ``lsg_sync``.

Pipeline
========

A descriptor sampled at rising edge *n* is held in the S1 registers from edge *n* and leaves on the
outputs after edge *n* + 7. Each stage ends in a register at the edge given below.

.. list-table::
   :header-rows: 1
   :widths: 10 8 54 28

   * - Stage
     - Edge
     - Work
     - Placed
   * - S1 in
     - *n*
     - Input registers.
     - West edge
   * - S2 hash
     - *n* + 1
     - Two indices, compares against the held buckets of each way, and the engine grant (two
       group-bit compares and a priority pick per way).
     - West of centre
   * - S3 bank
     - *n* + 2
     - Per-bank address, chip enable, write enable and write data registers.
     - Band above each tile
   * - S4 ram
     - *n* + 3
     - SRAM access. Read data is valid 218 ps after the edge (typical view only, an estimate).
     - Macros
   * - S5 read
     - *n* + 4
     - Group mux, lookup row and engine row registers, the engine row's index in the other way,
       held-row select, each tile's copy of the descriptor's key, MAC and function.
     - Band above each tile
   * - S6 match
     - *n* + 5
     - Slot compares (key, MAC, function) in each tile against its own copy of the descriptor
       fields, and their reduction over the eight tiles, stash and relocation register compares,
       read of the count of the descriptor's function. The function is decoded and its limit read
       at S5.
     - Above the tiles, centre
   * - S7 policy
     - *n* + 6
     - Hit select among the table, stash and relocation copies, action, count update, stash
       write, refresh request, event push register.
     - Centre-east
   * - S8 out
     - *n* + 7
     - Output registers.
     - East edge

Lookups own their two buckets in every cycle, so they never stall. The pipeline has three
bypasses and no others. The first corrects the count read at S6 by both count writes of the
previous cycle. The second makes S7 treat a key that the descriptor one cycle ahead has just
written into the stash, by a learn or a move, as found with that entry's contents. The third
does the same for an entry that the engine writes into the stash at the edge where the
descriptor leaves S6 (section Stash, relocation registers and hit select).

Table
=====

Organisation
------------

The table holds 4,096 bindings, one per 128-bit row, in sixteen ``fakeram_256x128`` banks. A
single-slot two-way cuckoo table cannot reach the required 80% load, because its load threshold is
50%. Each way therefore has eight banks in two groups of four, and a bucket is the same row in the
four banks of one group. A way's 9-bit index gives the group in bit 8 and the row in bits 7 to 0.
A lookup reads one bucket in each way, that is eight banks and eight candidate slots. With four
slots per bucket, random-walk insertion reaches 80% load at about 4 bucket accesses per learn.

A bank is named by way *w*, group *g* and slot *k*, and bank *k* of a group is slot *k*. Tile
*t* = 4 *w* + *k* holds the two banks (*w*, 0, *k*) and (*w*, 1, *k*), so tiles 0 to 3 are way 0
and tiles 4 to 7 are way 1. In each tile the group 0 bank is the west one.

Row format
----------

.. list-table::
   :header-rows: 1
   :widths: 20 15 65

   * - Bits
     - Field
     - Meaning
   * - 0
     - valid
     - The slot holds a binding.
   * - 1
     - static
     - The binding was inserted by the host and does not count against a limit.
   * - 33:2
     - IPv4
     - Source IPv4 address, part of the key.
   * - 45:34
     - VLAN
     - VLAN, part of the key.
   * - 93:46
     - MAC
     - Source MAC address.
   * - 99:94
     - function
     - Owning function.
   * - 101:100
     - age
     - Sweep passes since the last refresh, 0 to 3.
   * - 105:102
     - move count
     - Moves not yet aged out, 0 to 15.
   * - 127:106
     - zero
     - Written as zero and never read.

Hash
----

The key is {VLAN, IPv4}, 44 bits with VLAN high. Each way's index is a CRC of the key with an
initial value of 0, no reflection and no final inversion, taken from VLAN bit 11 first to IPv4 bit 0
last. For each key bit, the feedback is the CRC's bit 8 XOR the key bit, the CRC shifts left by
one within 9 bits, and the polynomial's low 9 bits are XORed in when the feedback is 1. The index
therefore equals the key times *x*\ :sup:`9` modulo the polynomial.

.. list-table::
   :header-rows: 1
   :widths: 10 40 15 35

   * - Way
     - Polynomial
     - Value
     - Index of key 1
   * - 0
     - *x*\ :sup:`9` + *x*\ :sup:`4` + 1
     - 0x211
     - 0x011
   * - 1
     - *x*\ :sup:`9` + *x*\ :sup:`6` + *x*\ :sup:`4` + *x*\ :sup:`3` + 1
     - 0x259
     - 0x059

Slot compare
------------

At S6 each tile compares its S5 lookup row register (the row that the lookup read in its way, or
a held row that the bucket reuse put in its place)
with the descriptor's key, MAC and function. The three results of every tile (hit, MAC match and
function match) and the hit slot's static flag, age, move count and function are reduced over the
eight tiles into the core's S6 table registers.

The descriptor fields come from a register in the tile, not from the core. Each tile loads its
own copy of the key, MAC and function (98 bits) at S5 from the core's S4 descriptor register, at
the same edge and from the same bits as the core's S5 register, in every cycle and without reset
or enable. The copy therefore equals the core's S5 fields from the first clock edge after
power-up, and after a scan shift from the first edge with ``scan_en`` low. A core reset must
separate a scan shift from traffic, as for every other register of the pipeline. The tiles stand across the whole width of the block and the
descriptor pipeline near the input ports, so the fields cross the block in a cycle of their own
and the S6 cycle holds only the compare and the reduction. At placement in run r9 the compare
fed from the core's register missed by 142.8 ps, with about 540 ps of wire before it. The stash,
the relocation registers, the compares against the descriptor ahead and the count read still
take the fields from the core's S5 register, which reaches them in one place near the centre and
not across the block.

Bank grant
----------

Each way holds the rows of the last two distinct buckets that lookups read in that way. The held
copy of a bucket is kept in its four tiles, one row per tile, and the least recently used bucket
is replaced. A lookup whose bucket in a way equals a held bucket takes the held rows and leaves
all eight banks of that way to the engine. An engine write to a held bucket updates the held copy
in the same cycle that it writes the bank. Otherwise the engine is granted a way only when its
group differs from the lookup's group in that way, or when no descriptor is valid.

The grant is decided at S2 for the S3 registers, from two group-bit compares, the held-bucket
compares and a priority pick in each way. The engine has one access per way per cycle. It reads a
bucket (the four banks of one group at one row) or writes a bucket (any subset of its four slots,
each with its own data), and it can use both ways in the same cycle. The two ways share one row of
write data for a stash or relocation binding, so the engine never has two such writes open at once.
A walk's placement, its next step and its failure at the move limit wait until the previous
step's write has been granted.

The engine reads the grant from the S2 register one cycle later, so the hash and the grant do not
reach its next-state logic. At placement (run place-3) that path was 893 ps long against 832 ps.
A granted request therefore stays in the engine's request register for one more cycle, in which
it is not offered.

The first table write of a stash entry is dropped when S7 has replaced that entry since the
commit read it. The tiles' S3 bank registers and their write-data clock gates take the write
without this test. The core registers the test at S2 for each way (``write_cancel_s3``), and each
tile applies it at S3 to the banks' chip enable and write enable and to the held-row update. The
stash compare behind the test therefore reaches no tile in the S2 cycle, and the write data of a
cancelled write is loaded but never written or forwarded. The tiles also mask the table clear's
bank writes with the test, so the core must never raise it in a clear cycle. It cannot, because
the test needs a grant and the core grants nothing while the table clears. In run signoff-b0-2 the compare's path
from the engine's state register into tile 7's data clock gate was the worst at the slow corner,
90.8 ps late, and the same path into the tiles' bank enable and write registers failed by up to
62.9 ps.

Under random traffic the engine gets about half of each way's cycles. One flow at full rate, or
two flows alternating cycle by cycle, repeat held buckets and leave the engine every cycle. Three
or more flows that rotate cycle by cycle with buckets in the same groups still hold the engine
off those groups. The stash absorbs the learns meanwhile.

Stash, relocation registers and hit select
------------------------------------------

The stash is a flop array of ``STASH_DEPTH`` entries, 8 as set after the first synthesis
(section Size and stash depth). It holds every binding whose latest state is not yet in the table: learns and moves
waiting for their commit, static inserts from the host, and relocation victims whose walk failed.
Every lookup compares it at S6, and so does the engine. The engine has two compares of its own
against every entry, each with its own comparator. The sweep compares the key of the row that it
checks, to protect a slot whose key has an entry. A side write compares its own key, to find the
entry that it replaces or removes. The two never act in the same cycle, because a sweep starts only
when no side write is pending and never starts one. The sweep compares the core's copies of the
visited bucket's four keys, loaded in the cycle before the first check, and a one-hot slot register
picks the result. Its compare is kept away from the entries' write enables.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Entry field
     - Meaning
   * - state
     - Free, pending (not yet written to the table) or written (waiting for release).
   * - kind
     - Learn, move, static insert or relocation victim.
   * - binding
     - Key, MAC, function, static, age and move count.
   * - indices
     - The key's bucket index in way 0 and in way 1, written with the binding.
   * - release countdown
     - Cycles left before a written entry is freed.

A lookup compares the MAC and function of every entry beside its key, and the key match picks the
result, so the two compares are not in series. The relocation registers are compared the same way.
Both rely on a key having at most one entry, as stated below, and at most one relocation register.
The second holds because a walk step loads a register with a victim from the bucket that receives
the other register's binding, and the table holds a key once. The RTL asserts both in
simulation. In run r13 (signoff-7) the MAC and function compare
after the selected entry was the worst setup path at the slow corner, 79.5 ps late.

One entry is always kept free for the victim of a relocation that fails. A learn or a move
therefore finds the stash full when only that entry is free. An entry released while a relocation
register is valid, such as the entry of the walk's own commit, is counted as in use by learns,
moves, host inserts and STATUS until the cycle after both registers are clear, because a walk that
fails puts its last victim into the kept entry. A key has at most one entry, and S7 finds it from
the S6 compare and the bypasses. When S7 writes a learn or a move for a key that already has an
entry, it replaces that entry in place, so it needs no free entry. If the replaced entry was
pending and dynamic, its function gets one decrement, which returns its reservation. If the entry
was already written, there is no decrement, because the engine will find the old binding in the
table, and the pending release is cancelled so that the entry is pending again with the new
contents.

The engine writes an entry (a host static insert, or a relocation victim moved in from a
register) or removes one (a host delete) only in a cycle in which S7 writes no entry. Its write can
still land at the edge where a descriptor of the same key leaves S6, too late for that
descriptor's S6 compare. The third bypass covers this case. The key of the engine's write is
compared with the descriptor's key at S6, and on a match S7 treats the written entry as found with
its contents, or a removed entry as gone. A learn or a move of the descriptor then replaces the
written entry in place, with the decrement above when it is a pending dynamic victim, and S7 never
writes a second entry for the key.

Two relocation registers hold the bindings that a relocation has evicted and not yet written back.
They are used in turn along a walk, and every lookup compares them at S6. A walk loads register 0
at its first move, so the victim of move 16 is always in register 1. A walk that gives up a wait
(rule 8 of the engine) can end in either register, and the side write of its last binding takes
the binding and the indices from the register that holds it.

Hit select chooses one copy among those found at S6: the eight table slots, the stash entries, the
bypasses and the two relocation registers. A static copy comes first. Among copies of the same kind,
the stash or bypass copy comes first, then a relocation register, then the table. Verdict bit 6 is
set when the selected copy is a stash, bypass or relocation register copy.

A stash entry is released no earlier than 3 cycles after the table write that holds its binding,
and a relocation register is cleared no earlier than 3 cycles after its binding's write to the
other bucket. A lookup compares the stash and the registers 2 cycles after it reads the banks, so
it finds every binding either in the bank it read or in a stash entry or register. Because a commit
reads both buckets before it writes, a stash entry written by a descriptor stays visible to every
descriptor sampled up to 8 cycles after it.

Maintenance engine
==================

The engine performs learn and move commits from the stash with random-walk relocation (at most 16
moves), refresh write-backs, the aging sweep, the host's static inserts and deletes, and the table
clear after a core reset. It is the only writer of the table, and lookups only read. It reads a
bucket as four slot summaries (valid, static, key match, age, move count) from the tiles and one
selected row.

A tile that reads a row for the engine also hashes the row's key in the same cycle into its index
in the other way, the only index a victim needs, and registers it with the row. A victim's index
is taken from that register of the victim's tile, through the same one-hot select as the row. The
hash of a victim's key therefore sits in the read cycle, after the bank access and the group mux,
and not after the select across the block.

A stash entry keeps the indices of its key. S7 writes the descriptor's indices from the S2 hash,
which travel down the pipeline with the descriptor. A side write of the engine takes indices that
the engine has registered for its key: each relocation register's key is hashed into a register
in the cycle after the relocation register loads, and the host key's indices are registered in
the cycle after the command registers load. A side write is requested no earlier than the cycle
after the register that holds its key loads, so these indices are always current. A commit takes
its two bucket rows from the selected entry's indices, and no hash follows the entry select. A
host delete takes its rows from the hash of the command's key. In run r13 (signoff-7) the entry
select and the hash into the request rows missed setup at the slow corner by 70.9 ps.

The one-hot select of the row is an engine register, and only two states read it. The commit
decision takes its victim from bit 1 (way) and bits 3 to 2 (slot) of the LFSR, and the walk read
takes the same slot bits in the walk's way. At every edge the register is loaded for the state that
can follow the current one, from the values that state will see. The LFSR shifts at every edge, and
a walk step changes the walk's way, so both are taken at their next value. In the two states the
select therefore equals a decode of the current state, and elsewhere it has no effect.

The sweep check does not use the row mux. The core holds a copy of the four keys of the visited
way (``sweep_slot_key``, 176 flops), loaded at the edge on which the sweep read sets its expiry
bits. A tile's maintenance row changes only with an engine read of its way, and the engine issues
no read from the start of a visit to its end, so the copies equal the rows in every check. The
stash compares each copy with its eight entries, and a one-hot slot register of the engine
(``sweep_slot``), loaded a cycle ahead with the lowest slot still to check, picks the result. No
row from across the block and no state decode stands before the compare and the sweep's expiry
bits. In run signoff-3 that path was the worst at the slow corner, 140.9 ps late, and in signoff-4
it failed by 123.6 ps.

A check sees only the entries of its own cycle, so the core also compares the key of every later
S7 stash write with the four copies (``sweep_entry_late``). A match keeps that slot when the
visit's write is granted, as a queued refresh, a lookup in flight or a lost refresh does. This
compare starts from registers and ends in the S2 expiry bits, away from the stash compare.

The sweep timer counts SWEEP_INTERVAL edges down in ``sweep_remaining``, and the edge at which the
count ends is flagged a cycle ahead in ``sweep_due``. The window flags a write that changed the
interval in ``sweep_restart``, which is registered with the new value. The owed flag therefore sees
only registers and a compare of the interval with 1, and the count's decrement ends at the counter
itself. In run signoff-5 the previous up-counter's add-and-compare into the owed flag was the worst
path at the slow corner, 99.6 ps late.

Rules
-----

1. A relocation writes a binding over a victim's slot only after the victim is in a free
   relocation register. Each register is cleared no earlier than 3 cycles after its binding's
   write to the other bucket, and the two registers alternate along the walk.
2. A stash entry is released no earlier than 3 cycles after the table write that holds its
   binding.
3. One stash entry is kept free for the victim of a relocation that fails. A learn or move finds
   the stash full when only that entry is left, and is then given quota drop with an overflow
   count.
4. A move is written to the stash at S7 with the new MAC and function and the move count plus one,
   and the engine then writes it over the key's slot. While both exist, the stash copy is the
   newer, and hit select takes it first. Other operations on one key are serialized, so other
   copies are equal. A walk takes its victims at random without a stash compare, so a victim can
   have a pending move or static insert entry. That entry is the newer copy, and hit select takes
   it ahead of the victim's register and table copies, because a static victim can only have a
   static insert entry (S7 writes no entry for a key whose selected copy is static). The engine
   serves one operation at a time, so the entry's commit starts only after the walk has written
   the victim back, and the commit then finds the victim in the table. A walk that fails drops
   such a victim (see Commits).
5. A refresh write-back rereads the bucket and writes age 0 only if the slot still holds the key.
   Refresh requests for one slot are merged.
6. A relocated binding is written with age 0, so a relocation never loses a refresh. The sweep
   reads each bucket once a pass and never expires a protected slot (see the sweep below). Stash
   entries and relocation registers do not age, and every binding is written into the table with
   age 0.
7. Counts change only at S7, by reservations (a learn, or the new function of a move) and by
   decrements. A decrement comes from an engine commit (expiry, delete of a dynamic binding, the
   old function of a move, a static insert over a dynamic binding, a dynamic victim that a failed
   walk drops) or from S7's own replacement of a pending dynamic entry. A count therefore
   equals its function's dynamic bindings plus the reservations in flight.
8. Work that waits for a blocked bucket never stops the engine. An access that is offered without
   a grant for 8 to 15 cycles, a length drawn from the LFSR for each wait, is withdrawn in the
   next cycle, in which it is not offered, so no access lands after its operation has parked. The
   engine then takes other work, and a parked host command starts again only after one other
   operation has started, or at once when no other work waits. A walk withdraws its read of the
   next bucket, the write of a step and its placement write in the same way, but after 64 to 71
   cycles without a grant, and then ends as a walk that fails at its move limit does. A walk's
   first read is offered together with its commit's write, and its wait counts from then. The
   binding that is out of the table goes into the kept stash entry
   as a pending victim, or is dropped when its key has an entry. A withdrawn write of a step
   leaves that step's victim in the table, so its register is cleared and the walk ends with the
   binding of the step before. When parked work starts again, a read of a bucket that is still in
   the maintenance rows and has not been written since is offered in its first cycle only. If that
   offer is not granted, the rows are used as read, so the work needs only the grant of its
   write. A commit whose table write is granted no longer parks, even while the read of its other
   way still waits. A learn prefers a bucket whose group can be granted.

Commits
-------

A commit of a stash entry first reads both buckets of its key.

.. list-table::
   :header-rows: 1
   :widths: 22 18 35 25

   * - Key in the table
     - Entry kind
     - Table write
     - Decrement
   * - dynamic
     - move
     - Entry over that slot, age 0.
     - Old binding's function
   * - static or dynamic
     - static insert
     - Entry over that slot.
     - Old binding's function if it was dynamic
   * - absent
     - any
     - Insert with age 0. If either bucket has a free slot the binding goes there, else a random
       walk of at most 16 moves. A walk that fails, at its move limit or by giving up a wait
       (rule 8), puts its last victim into the reserved stash
       entry as a pending victim, retried later. If the victim's key has a stash entry, taken
       before the victim or since, that entry holds the newer state, so the victim is dropped and
       one unit is returned to its function if it is dynamic.
     - None

No other combination arises. A key has one entry, S7 writes an entry only when the selected copy
is dynamic or absent, and only the commit of a key's own entry puts a new binding of that key
into the table. A learn, a move or a dynamic victim therefore never finds its key static, and a
learn or a victim never finds it dynamic. The engine still discards such an entry and returns its
unit, but no sequence of requests reaches that rule.

Host commands
-------------

A static insert puts the binding into the stash as a pending static insert entry, and the command
completes when the entry is written into the stash. If the key already has an entry, that entry is
replaced, with the decrement above for a pending dynamic entry. If the key has no entry and the
stash has no usable entry, the command ends with the result stash full. A delete removes the key
from the table and from the stash, decrements the function only for a dynamic binding, and ends
with not found if the key is in neither.

Refresh
-------

A permit whose selected copy is in the table with an age other than 0 requests a refresh of that
slot {way, bucket, slot, key}. Requests wait in a queue of 8, merged per slot. A request that finds
the queue full is lost and counted, and the sweep then holds expiries for that pass and the next.
A permit of a stash copy needs no refresh, since the copy is written with age 0.

Sweep
-----

When ``SWEEP_INTERVAL`` is not 0, the engine starts one bucket visit every ``SWEEP_INTERVAL``
cycles, in the order way 0 group 0 rows 0 to 255, way 0 group 1, way 1 group 0, way 1 group 1. A
visit that waits for a grant is delayed, not skipped. The 1,024 visits form a pass. For each valid
slot, a visit lowers a nonzero move count by one, leaves a static binding otherwise unchanged,
expires a dynamic binding whose age is already 3 unless the slot is protected, and otherwise adds
one to the age. A protected slot at age 3 stays at 3. A slot is protected when it has a queued
refresh, when a lookup in S3 to S7 has read its bucket, when its key has a stash entry, or when a
refresh request was lost in this pass or the one before. An expiry returns one unit to its
function and posts no event.

The count of SWEEP_INTERVAL starts again at the edge that writes a new value. With an interval of
*N*, a visit is owed at the *N*-th edge after that write and at every *N*-th edge after it, so an
interval of 1 owes a visit at every edge. A write that raises or lowers the interval restarts the
count in the same way, a write of the value already held changes nothing, and a write of 0 stops
the count. The owed visit is a single flag. It waits while the engine serves other work, owed
edges that fall while it is set are not kept, and the edge that ends a visit clears it, even when
that edge is also owed. A visit that is owed when 0 is written stays owed and starts as soon as a
new interval is written. The visit order carries on across a stop, and only a core reset returns it
to way 0 group 0 row 0.

Table clear
-----------

After a core reset the engine writes zero to all 256 rows of all 16 banks, one row of every bank
per cycle. Descriptors are ignored while it runs. The window decides not-ready two cycles after it
takes a core access, and samples a read value before that. An access taken at either of the two
edges before the last edge of the clear is therefore made, and a STATUS read taken then returns
bit 0 set. Every access taken earlier in the clear is answered not-ready. The exact edges are
given in the *Lifou-SG interface specification*, section Reset behaviour.

Policy
======

The policy unit keeps a 13-bit learn limit and a 13-bit count for each of the 64 functions, and a
4-bit flap threshold. Only S7 writes the counts. In each cycle it applies the descriptor's
reservation and at most one decrement, taken from a small queue that the engine and S7's own
stash replacements feed. S6 reads the count of the descriptor's function, and the first bypass
corrects it by both writes of the previous cycle, so two learns of one function on consecutive
cycles never pass its limit.

A hit whose MAC and function match permits. A mismatch on a static binding is a spoof drop. A
mismatch on a dynamic binding is a move, unless its move count has reached the flap threshold,
when it is flap-locked. A move and a learn each need room under the function's limit and a usable
stash entry, else they are quota drops. Static bindings never count against limits. The full
outcome table is in the *Lifou-SG interface specification*, section Policy outcomes.

Events
======

The event queue is a first-in first-out queue of 256 events in one ``fakeram_256x64`` in the core
domain. S7 pushes at most one event a cycle, for a learn, a move or a flap lock. A push takes the
port before a host pop, and a full queue drops the new event and counts it. The event word is
given in the interface specification.

S7 does not drive the macro. It loads a push register, and the event is written from there in the
next cycle. At global placement before repair (run gp-2), the path from the slot compares through
the verdict to the macro's chip enable was 1.12 ns long, against 0.81 ns. S7 therefore decides
whether the queue will have room in that next cycle from the queue's level and from the write or
read of the current cycle, so the posted bit of the verdict and the drop count are exactly as if
S7 wrote the macro itself.

Ring node
=========

The ring carries frames of a header word and a data word, each node passing every word on with
one ring cycle of latency. A frame is addressed by a hop count that each node decrements, and the
node at count zero serves it in passing. The node's own registers are in the ring domain and are
read in passing. The core registers are reached through an indirect window, with a four-phase
request and acknowledge pair. Each of the two bits crosses through a two-flop ``lsg_sync``, and the
address, write flag and data are held steady while the request is high. The frame format, the
registers and the handshake are given in the interface specification.

Resets and modes
================

Each reset is synchronous to its own clock and active low. A core reset clears the pipeline, the
stash, the relocation registers, the counts, the engine, the event queue pointers and the core
registers, and then the engine clears the table. The window, the event queue and the policy unit
take the core reset from a register, one cycle after the rest of the core, so that their reset
trees have a whole cycle and not what the 355 ps input budget leaves. At placement (run place-3)
414 of the count registers failed setup from the reset port. Nothing uses a count in the extra
cycle at either end, because descriptors and engine work stop at the first edge of the reset and
start again only after the table clear. A ring reset alone returns the node to idle with
``ring_out_valid`` low and its registers at their reset values. The four-phase handshake recovers
from a reset of either side. The core cancels an access whose synchronized request falls before
the acknowledge rises, and after a ring reset the node raises no request until the synchronized
acknowledge is low and at least 4 ring cycles have passed. Only control flops need a reset, and
datapath flops may have none, provided no output is unknown after reset.

The modes are ``func`` and ``shift``. In ``shift``, ``scan_en`` is 1 and both clocks run at
100 MHz. Clock gates are ICG cells behind ``lsg_icg``, whose test enable is ``scan_en``, and each
SRAM wrapper holds its chip enable low while ``scan_en`` is 1, so the macros are idle during shift.
The flow swaps flops for SDFH scan flops and stitches 17 chains by location. Chains 0 to 15 are on
``core_clk`` and chain 16 on ``ring_clk``, so no chain mixes clocks and no lockup latch is needed.

Floorplan
=========

Size
----

The core is sized at the floorplan so that the synthesized standard cells and the macros fill 54%
of it, with a 2:1 outline and the long axis west to east.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Quantity
     - Value
   * - Table bank, ``fakeram_256x128``
     - 16.72 x 84 um, 16 placed
   * - Event queue, ``fakeram_256x64``
     - 16.72 x 42 um, 1 placed
   * - Macro area
     - 16 x 1,404.5 + 702.2 = 23,174 um²
   * - Synthesized cell area (budget)
     - 5,000 to 6,000 um²
   * - Core area, (cell area + 23,174 um²) / 0.54
     - 52,170 to 54,030 um²
   * - Core outline at 2:1
     - 323.0 to 328.7 um wide, 161.5 to 164.4 um high
   * - Tile row, 16 banks
     - 16 x 16.72 = 267.5 um
   * - Tile row with 8 channels at the least width of 6 um
     - 315.5 um
   * - Channel width, (core width − 267.5 um) / 8
     - 6.9 to 7.7 um
   * - Logic band above the macros
     - 77.5 to 80.4 um high

Two rows of 84 um macros and a channel do not fit in a core at most 164.4 um high, so the sixteen
banks stand in one row along the south edge. The standard cells then occupy 17 to 19% of the area
outside the macros at the start, which leaves room for scan, the clock tree, repair, hold
buffers and the B0 ECO.

Placement
---------

A tile is two banks of one way that share a slot number, one from each group, facing each other
across a pin channel. The west bank is mirrored (MY, pins east) and the east bank unmirrored (R0,
pins west). Tiles 0 to 3 (way 0) and 4 to 7 (way 1) stand from west to east, and the backs of
neighbouring tiles abut. The channels hold only pin escape, hold buffers and taps. Their rows are
too short for the stock tap placement, so the flow places those taps itself. Each tile's bank
registers, group mux, read registers, held rows and slot compares sit in the band directly above
it, so the 128-bit buses run at most about 90 um and never leave the tile.

In the band, from west to east, stand the input registers and the hash, then the grant logic, the
engine and the stash near the centre (they reach every tile), then the policy unit, and the output
registers at the east edge. The ring node and the event-queue macro sit on the north edge of the
band, east of centre.

Pins
----

.. list-table::
   :header-rows: 1
   :widths: 12 48 12 28

   * - Edge
     - Ports
     - Pins
     - Layers
   * - West
     - ``core_clk``, ``core_rst_n``, ``desc_in_valid``, ``desc_in_data``
     - 131
     - M4 and M6
   * - East
     - ``desc_out_valid``, ``desc_out_data``, ``desc_out_verdict``
     - 137
     - M4 and M6
   * - North
     - ``ring_clk``, ``ring_rst_n``, ``ring_in_*``, ``ring_out_*``
     - 70
     - M5 and M7
   * - South
     - ``scan_en``, ``scan_in``, ``scan_out``
     - 35
     - M5 and M7

The west and east edges take their pins at about 1.2 um spacing. The south pins' routes cross the
macro row on M5 and M7.

Layers and grid
---------------

Signal routing uses M1 to M7, and M5 and M7 cross over the macros. The power grid has M1 and M2
rails, M5 and M6 straps, a macro grid on M5 over the banks' M4 supply pins, and M8 and M9 straps,
which carry the block's supply pins. The M9 straps run north to south and alternate between VDD and
VSS every 25 um, so that each rail has a strap under every column of its pads.

Clocking
========

The core tree has about 11,000 sinks, the flops of the core domain and the 17 SRAM clock pins. The
ring tree has under 200. In ``shift`` both clocks run at 100 MHz.

The SRAM clock pins join the register tree, not a separate macro tree. Each bank's clock pin is
taken one buffer level above its tile's registers, so the bank is clocked 20 to 30 ps early, and
the event queue's clock pin is taken the same way above the registers of the queue logic. Every
SRAM input has a 50 ps hold check at every corner against a flop clock-to-output near 40 ps at
FF. The early clock gives the 2,282 SRAM inputs their hold margin without strings of delay cells,
and it lengthens the read path, which has time to spare. The planned margin at an SRAM input is
40 + 20 − 50 − 5 = 5 ps at the least before skew and OCV, which B0's 10 ps hold uncertainty would
remove. A0 hold at the SRAM inputs is therefore repaired with 10 ps of uncertainty at both corners.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Item
     - Plan at SS
   * - Insertion delay
     - Under 400 ps, about 380 ps with RVT clock buffers
   * - Skew
     - Under 30 ps
   * - Clock wire model
     - M5
   * - Clock transition target
     - 75 ps, B0's limit, from A0 on
   * - SRAM clock advance
     - 20 to 30 ps
   * - Flop and clock-buffer Vt
     - Chosen at trial placement

B0 freezes the tree's topology and allows only in-place resizing of clock buffers, so a clock net
that A0 left near 150 ps could not be brought to 75 ps. The A0 tree is therefore built to 75 ps.

The two clocks meet only in the window. The request and the acknowledge each cross through a
two-flop ``lsg_sync``. The address, write flag and write data (ring to core) and the read data and
status (core to ring) cross without synchronizers, because they are held steady from before the
request or acknowledge rises until after it falls. They need only arrive before the synchronized
bit does, which takes at least two receiving cycles, and the constraints bound each to one period
of its receiving clock.

Power and IR drop
=================

Static IR drop is judged at SS with 3.0 mW for each table bank and 1.5 mW for the event queue,
at most 3% per rail, that is 18.9 mV of 0.63 V. The macros draw 49.5 mW, and the block about
100 mW in 0.054 mm², near 1.8 W/mm².

The chip feeds the block from bumps over it, at a pitch of 50 um for each rail, through 16 um pads
that land on the M9 straps. The core has room for about 20 pads of each rail. Sign-off's source
points are the points of the M9 straps under each pad, not every strap and not one point per bump.
One point source per bump would read about 3.2% at this density, because M9 is thin and the width
of the pad counts. The block is the only level, so the whole 3% is its own, counted from the pads.

Budgets
=======

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Estimate
   * - Flops
     - About 11,910. Tiles 6,110 (850 of them for the second held bucket, 72 for the engine
       row's index and 784 for the copies of the descriptor fields), stash 1,890 (144 of them for
       the entries' indices), policy 1,600, descriptor pipeline 1,000, the rest 1,300 (54 of them
       for the indices of the relocation registers and the host key).
   * - Synthesized cells
     - 55,035 with 8 stash entries (run depth-8), before the tiles' victim index, which adds
       about 960, and before the copies of the descriptor fields, which add 784 flops and no
       other cell in a generic synthesis. Each stash entry adds about 494.
   * - Cells as placed
     - 60,000 or more after scan, the tree, repair, hold buffers and taps
   * - Synthesized cell area
     - 6,933 um² with 8 stash entries (run depth-8), before the tiles' victim index (about
       137 um² more)
   * - Core
     - (cell area + 23,174 um²) / 0.54
   * - Learn at 80% load
     - About 15 cycles under random traffic (two bucket reads, one write and 0.5 relocation moves
       on average) against 32
   * - Latency
     - 7 cycles against 9. The two spare cycles are kept for timing fixes found at trial
       placement.
   * - SLVT share at A0
     - Under 25% of cells, against the specification's 35% cap
   * - Hold buffers at A0
     - Under 6% of cell area, against B0's 10%
   * - Setup slack at A0
     - At least 20 ps at SS
   * - B0 ECO
     - At most 6% of instances added, resized or moved, about 2,500 at 42,000 cells

Size and stash depth
====================

The stash depth sets most of the logic area. ``STASH_DEPTH`` is chosen within 8 to 32 to come
nearest 50,000 cells as placed, counting what scan, repair, the tree and hold buffers add.

The first synthesis at the slow corner and 889 ps (runs synth-2 and depth-8) gave these counts,
without the 17 macros.

.. list-table::
   :header-rows: 1

   * - ``STASH_DEPTH``
     - Synthesized cells
     - Cell area um²
   * - 16
     - 58,983
     - 7,557
   * - 8
     - 55,035
     - 6,933

Each entry costs about 494 cells. Even at 8 entries the synthesized netlist is above 50,000 cells
before scan, the tree, repair, hold buffers and 1,892 taps are added, so ``STASH_DEPTH`` is 8 and
the planned size is corrected to about 55,000 synthesized cells and 60,000 or more as placed. With
one entry kept for a failed relocation, 7 entries hold learns and moves waiting for the engine.

Model checking
==============

The lookup pipeline reads the table, the stash, the relocation registers and the counts, and
writes the stash and the counts later, while the engine writes the table. This ordering is modelled
in Murphi before the table and engine RTL, in one model of the engine's requests and the lookup as
messages and one of the pipeline cycle by cycle with its tables and the three bypasses above.
They check that a present binding is always found with its latest contents, that no refreshed
binding expires in its pass, that no count passes its limit or drifts from the bindings it counts,
and that the engine never deadlocks. Their sizes, what they leave out and what they found are
recorded in *Lifou-SG protocol model checking*. The engine model found that a walk's last victim
can be older than a stash entry of its key, which the rule for failed walks above now covers.

Both models now have the third bypass and take walk victims whose key has a stash entry. An
engine model whose failed walks never drop such a victim fails the rule of one entry per key,
and the model as specified passes.
