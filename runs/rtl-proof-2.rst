==============================================
RTL proof 2: the unproved registers of r11
==============================================

The rtl check of signoff-5 could not show 3,890 of 12,071 registers of r11 equal to the RTL. Its
list of unproved points holds 3,042 unmatched registers, 848 that differ, 59 undecided and 231
registers found on one side only. Most of them fall into a few classes: the tiles' write data and
held rows, the policy counts, the stash entries and the relocation entries. This record compares
the final netlist of r11 (``6_final.v``) and its synthesized netlist (``1_2_yosys.v``) with the
RTL for those classes, to decide whether synthesis changed the registers or the check fails on
registers that are there.

.. code-block:: text

   unmatched registers u_core.g_tile[0].u_tile.write_data[0]
   unmatched registers u_core.u_policy.count[3][2]
   unmatched registers u_core.u_stash.binding[500]
   differs registers u_core.g_tile[4].u_tile.g_held[0].stored[5]

Method
======

The RTL was read with the flow's front end (yosys-slang, with the options of the flow's
synthesis) and the memory mapping of ``flow/synth_keep.tcl``, then flattened without any
optimization, so that every register of the RTL stays a flip-flop under its own name (12,127
bits). Both netlists were read with the functions of the kit's Liberty files. Every flip-flop was
then cut. Its output became a free input, shared by the RTL and the netlist under the register's
name, and its next state became an output: the D input, held by the enable of the clock gate
that drives its clock where there is one. Ports, macro outputs and the clock gates were matched
by name, and ``scan_en`` was held at 0. This is a one-step comparison from any common state, so
a register that passes has the RTL's next-state function over the registers of the same names.

The two were compared first by random simulation (2,048 patterns, every register of the netlist)
and then by a SAT proof for the 3,936 registers of the list that exist in the RTL, with a Yosys
miter of the two cut designs solved by ABC ``iprove``. The same miter with one stash bit's next
state changed in the netlist came out satisfiable, as it should. The scripts are analysis aids
and are not part of the project.

.. code-block:: text

   final netlist, 3,936 registers:               UNSATISFIABLE  Time =    48.07 sec
   synthesized netlist, 3,936 registers:         UNSATISFIABLE  Time =    49.03 sec
   final, binding[500] next state changed:       SATISFIABLE (output = 0) Time =     7.79 sec

Findings
========

Each netlist holds 12,120 flip-flops. Every one of them carries the name of an RTL register
(the instance name with the Yosys cell type appended, for example
``u_core.g_tile[4].u_tile.write_data[5]$_SDFF_PN0_``) and the clock of the same clock gate as
in the RTL. By simulation 12,119 of the 12,120 have the RTL's next state. The exception,
``u_window.read_misc[13]``, reads ``stash_used[5]``, one of seven RTL registers whose D input is
constant 0 and which synthesis removed (the others are ``u_event_queue.push_held_data[44]`` to
``[49]``). Those seven differ from the RTL only in the first cycle after power-up.

Every flip-flop is a QN-only cell (``DFFHQNx1`` after synthesis, ``SDFHx*`` after the scan swap).
Each stores its D value unchanged and its QN is inverted again at the loads, so no register is
kept in complement form. No register of these classes is split, merged with another or moved
across logic.

.. list-table::
   :header-rows: 1
   :widths: 30 14 28 18 10

   * - Class
     - Points
     - Netlist flip-flops (synthesis and final)
     - Next state, register cut
     - Case
   * - ``g_tile[N].u_tile.write_data``
     - 848 unmatched
     - 848 under the RTL name, clock of ``u_data_gate``
     - equal (proved)
     - b
   * - ``g_tile[N].u_tile.g_held[H].stored``
     - 848 differ (tiles 4 to 7)
     - 1,696 under the RTL name, clock of ``u_held_gate``
     - equal (proved)
     - b
   * - ``u_policy.count``
     - 832 unmatched
     - 832 under the RTL name, core clock
     - equal (proved)
     - b
   * - ``u_stash.binding``
     - 824 unmatched
     - 824, named after the entries' output wire ``binding``, clock of ``u_entry_gate``
     - equal (proved)
     - b
   * - ``u_engine.relocation_binding``
     - 103 unmatched (bits 103 to 205)
     - 206, named after the output wire, clock of ``u_relocation_gate``
     - equal (proved)
     - b
   * - ``u_policy.decrement_select``, ``u_engine.engine_key``
     - 64 and 44 unmatched
     - under the RTL name
     - equal (proved)
     - b
   * - ``g_tile[N].u_tile.bank_enable``, ``bank_write``, ``forward``
     - 16, 16 and 8 unmatched
     - under the RTL name, core clock
     - equal (proved)
     - b
   * - ``u_core.count_*``
     - 6 unmatched
     - under the RTL name
     - equal (proved)
     - b
   * - all other registers of the list
     - 340
     - under the RTL name (327), or a whole vector such as ``u_core.last_write_entry`` (13)
     - equal (proved) for the 327
     - b

The stash and relocation entries are named after the flattened output wire (``binding``,
``relocation_binding``) and not after the register (``g_entry[N].stored``,
``g_relocation[R].stored``). This is the only naming difference, and the check lists these points
under the wire names itself. Both relocation entries are named the same way, and only one of them
is unproved, so the name is not what separates proved from unproved.

The check reports every macro input as proved. The bank macros' ``wd_in[105:0]`` are driven by
the tile's ``write_data`` flip-flops through one inverter each (1,696 pins), ``we_in`` by
``bank_write`` through one inverter, and ``ce_in`` by ``bank_enable`` through a NOR with
``scan_en``. The same check reports those three classes unmatched.

Result
======

Every class of the list is case (b). The registers exist under their RTL names, behind the same
clock gates, with the RTL's next-state function over registers of the same names, in the
synthesized and in the final netlist alike. No synthesis change is indicated: the hook in
``flow/synth_keep.tcl`` already keeps each register apart and by name. The ``lifou_sg:rtl`` row
of ``signoff/pending`` can therefore be restated as a fault of the command, with the proof above
as the project's own evidence. The row is left as it was in this run.

Own check
=========

The comparison is kept as ``scripts/check_rtl_registers.py`` (``make check-rtl`` on A0,
``make check-b0-rtl`` on B0, both in the own checks of sign-off). It reads the RTL with the flow's
read_slang options and ``scripts/check_rtl_registers.ys``, and the netlist with the functions of
the kit's combinational Liberty files. The flip-flops and clock gates are taken from the kit's
sequential Liberty file (the ``ff`` next state, the output functions and the clock-gate pins).
Every netlist flip-flop is paired with the RTL register whose name or output-wire name it carries,
after the Yosys cell type is removed from the instance name. Its state is cut as above, with
``scan_en`` held at 0, and its next state includes the enables of every clock gate on its clock
path. The check proves in one ABC ``iprove`` miter, after 512 random patterns, that these points
are equal:

.. list-table::
   :header-rows: 1
   :widths: 40 20

   * - Point
     - Count on r11
   * - next state of each paired register
     - 12,120
   * - next state of each register removed by synthesis
     - 7
   * - output port bits
     - 188
   * - macro input bits (``clk`` excluded)
     - 2,282

Each paired register must also have the same clock port, with the same inversion, on both sides,
and every macro the same clock. A register of either side without a partner, a point that differs
or is undecided, a tool error, a time-out or a missing file ends in ``rtl registers check FAIL``
and a non-zero exit.

The seven registers that synthesis removed (``stash_used[5]`` and
``u_event_queue.push_held_data[44]`` to ``[49]``) are not skipped. Their value is found by
simulation, the RTL's copy of each is tied to it, and the proof includes that each next state
equals that value while the register holds it. Reset included, such a register therefore keeps
the value once it holds it. Only its value at power-up is left open. Run on r11 with ``--selftest`` (5 min 11 s
on 2 threads, 3.5 GB):

.. code-block:: text

   simulation: 512 patterns, 0 points differ
   proof round 1: 14597 points, UNSATISFIABLE, 162 s
   registers: 12127 in the RTL, 12120 in the netlist, 12120 paired by name, 7 removed by synthesis and held constant, 0 netlist and 0 RTL registers unpaired
   points: 12127 next states, 188 output bits, 2282 macro input bits; 14597 proved, 0 differ, 0 undecided (192 s)
   held constant: stash_used[5] = 0 (next state proved 0 while it holds 0)
   selftest: proof round 1: 14597 points, SATISFIABLE, 95 s
   selftest: caught u_core.u_stash.binding[48] with its next state inverted (1 point differs, 118 s)
   rtl registers check PASS (310 s)

The selftest puts an inverter in front of the D pin of one stash register in a copy of the
netlist and runs the SAT proof alone on it, without the random patterns. It passes only when the
counterexample shows that register's next state differing. The check was also run on a
missing netlist and failed as it should.

The check leaves out the reset values and the state at power-up, the scan shift mode
(``scan_en`` = 1, covered by ``scripts/scan_shift.py``), the macros' contents, and any sequence
of more than one cycle. Because every register is paired by name and has the RTL's next-state
function over registers of the same names, equal states stay equal from one cycle to the next.

Not done
========

- No synthesis change was tried and ``signoff run --only rtl`` was not run, because no class
  pointed to one.
- The check's own scripts and logs were not read, so why it does not pair these registers is not
  known.
- The comparison is one step from a common state. Reset values and the start state were not
  compared. The seven removed constant registers are proved constant from the first clock edge
  by the own check.
- The SAT proof of the analysis covers the registers of the list. The own check above proves
  the other 8,184 as well. The 13 lines of the list that name a whole vector were not compared
  as lines of the list.
- The pending row counts 116 RTL registers without a partner. This comparison finds seven, and
  the two counts were not reconciled. The 231 lines for registers on one side only were not
  examined.
- The B0 netlist (b0-r10) was not compared. ``make check-b0-rtl`` runs the own check on it.
