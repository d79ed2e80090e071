Planted faults
==============

CI plants faults in copies of the tree and fails unless the checks catch
every one of them. Each fault is one row of ``tests/cases/mutants.tsv``: a single
line of the RTL, the constraints or the flow settings, rewritten by one
operator from a fixed list. ``scripts/mutants.py`` draws the rows and runs
them, and ``make mutants`` runs the table and the runner's own tests.

We draw rows before we run them, and a row is committed before its first
run. Later draws only add rows.

Operators
---------

Every operator rewrites exactly one line. Where it could apply at several
places on the line, the draw picks one.

.. list-table::
   :header-rows: 1

   * - Area
     - Operator
     - Rewrite
   * - RTL
     - ``negate_condition``
     - ``if (c)`` becomes ``if (!(c))``
   * - RTL
     - ``swap_logical``
     - one ``&&`` becomes ``||``, or the reverse
   * - RTL
     - ``swap_equality``
     - one ``==`` becomes ``!=``, or the reverse
   * - RTL
     - ``off_by_one``
     - a decimal or sized literal N becomes N+1, or N-1 when N+1 does not fit its size
   * - RTL
     - ``swap_add_sub``
     - one binary ``+`` becomes ``-``, or the reverse
   * - RTL
     - ``invert_rhs``
     - ``x <= e;`` becomes ``x <= ~(e);``, and the same for ``=`` and ``assign``
   * - Constraints
     - ``move_locate``
     - the site of a LOCATE becomes another ball of the CABGA554 package, taken from the Trellis database
   * - Constraints
     - ``change_io_type``
     - the IO_TYPE becomes another of LVCMOS33, LVCMOS25, LVCMOS18, LVCMOS15, LVCMOS12, LVDS, SSTL135_I, SSTL15_I, HSUL12
   * - Constraints
     - ``change_frequency``
     - a FREQUENCY value is multiplied by 0.5, 0.8, 1.25 or 2
   * - Flow
     - ``device_size``
     - ``--85k`` becomes ``--12k``, ``--25k``, ``--45k`` or ``--um5g-85k``
   * - Flow
     - ``package``
     - CABGA554 becomes CABGA256, CABGA381, CABGA756 or CSFBGA285
   * - Flow
     - ``speed_grade``
     - the speed grade becomes another of 6, 7 and 8
   * - Flow
     - ``drop_read``
     - one file or file list is removed from a ``read_`` command
   * - Flow
     - ``drop_unit``
     - one unit is removed from the Makefile's ``UNITS`` or from the top-level script's unit list

Drawing a row
-------------

A draw names an area and a seed::

    python3 scripts/mutants.py draw --area rtl --seed 3

The seed alone picks the file, then a line of that file to which at least
one operator applies, then the operator and its place on the line, so the
same seed on the same tree gives the same row. The row's id is the area and
the seed (``rtl-<seed>``), and the draw refuses an id that is already in the
table or in the log below. We take the next unused seed of the area and keep
whatever it gives. ``--under FOLDER`` limits a draw to the files under one
folder, which is how rows are drawn for a unit that has none yet (rows 5
and 6 were drawn with ``--under rtl/regs/``).

The eligible lines are these:

- RTL: every ``.sv`` file under ``rtl/``. Blank lines, comments,
  declarations (ports, parameters, typedefs, enum members and plain
  ``type name;`` lines), lines with a string or a system task, and regions
  under ``ifdef SYNTHESIS`` or ``ifndef SYNTHESIS`` are skipped.
- Constraints: the LOCATE, IOBUF and FREQUENCY lines of every ``.lpf`` file
  under ``constraints/``.
- Flow: the synthesis scripts ``flow/synth_*.tcl``, ``flow/pnr.sh``, and
  the ``DEVICE`` and ``UNITS`` lines of the Makefile. Comment lines are
  skipped.

A row holds the id, the seed, the file, the line number, the operator, the
original line exactly as it was, the mutated line, the check that must catch
it and a note. Tabs and backslashes in a line are written as ``\t`` and
``\\``.

Judging a row
-------------

``python3 scripts/mutants.py run`` copies the tree (every file that git
lists, untracked ones too unless ignored) to ``build/mutants/<id>/`` for
each row, verifies that the row's line still reads as the original, writes
the mutated line and runs the row's check in the copy. RTL rows are first
compiled with a Verilator lint run, with warnings allowed, so that a fault
that does not compile is not counted as a catch.

.. list-table::
   :header-rows: 1

   * - Area
     - Check
     - Time per row
   * - RTL
     - the bench of the unit that holds the file (``tests/engine``,
       ``tests/link``, ``tests/port``, ``tests/sdram`` or ``tests/regs``)
     - under two minutes (a register row takes 72 to 82 s, most of it the
       bench's build)
   * - Constraints
     - ``python3 scripts/check_pins.py constraints/slice.lpf``
     - under a second
   * - Flow
     - ``python3 scripts/check_flow.py``
     - under a second

Every check also runs once on an unchanged copy. A check that fails there,
or cannot run at all, would count every fault as caught, so its rows are
reported as not judged and the run fails.

.. list-table::
   :header-rows: 1

   * - Verdict
     - Meaning
     - Run
   * - caught
     - the check failed on the mutated copy
     - passes
   * - survived
     - the check passed on the mutated copy
     - fails
   * - timed out
     - the check ran past the time-out (``--timeout``, 900 s by default)
     - fails
   * - not judged
     - the check fails on the unchanged copy too
     - fails
   * - line gone
     - the line no longer reads as the original
     - neither, the row must be removed
   * - did not build
     - the mutated RTL does not compile
     - neither, the row must be removed
   * - equivalent
     - the note gives the reason, and the row is not run
     - neither

The run also fails when fewer than three faults were planted (caught,
survived or timed out), or when none of them is in the constraints or the
flow settings. It closes with a line such as ``4 passed, 0 failed``, where a
caught fault counts as passed. Copies are deleted after their row unless
``--keep`` is given, and each row's output stays in ``build/mutants/<id>.log``.

Rows run side by side, ``--jobs`` of them (``MUTANT_JOBS``, 2 by default).
The testbench build takes ``TB_JOBS`` compile jobs of its own.

Flow check
----------

``scripts/check_flow.py`` reads the flow settings and fails on any
difference from the target device, the LFE5U-85F at speed grade 8 in the
CABGA554 package:

- Every ``nextpnr-ecp5`` call in the Makefile's ``pack`` recipe, as ``make
  -n`` expands it, and in ``flow/*.sh`` must name ``--85k``, ``--package
  CABGA554`` and ``--speed 8``.
- The sign-off calls (the Makefile and every script but ``ooc_*.sh``) must
  read ``build/synth/slice_top.json`` and ``constraints/slice.lpf``, and may
  use ``--timing-allow-fail``, ``--allow-unconstrained`` or
  ``--ignore-loops`` only inside an ``if`` block for the explore mode.
- The file lists that the Makefile writes for synthesis are generated in a
  scratch folder. Together they must hold every ``.sv`` file under
  ``rtl/``, and each must start with the slice package and put every
  package ahead of the modules.
- Each synthesis script that the ``pack`` recipe runs must read both ECP5
  cell libraries, the primitive declarations and its own file list with
  SYNTHESIS defined, and must give read_slang and synth_ecp5 the same top.
  The top-level script must write ``build/synth/slice_top.json`` and stitch
  exactly the units that the Makefile synthesizes, and the unit script must
  write ``build/synth/$unit.raw.json``.

``scripts/test_mutants.sh`` shows each of these failing on a bad copy of the
settings, and tests the runner's verdicts on small tables of its own.

Equivalent faults
-----------------

A fault that cannot change any behaviour the checks could see, such as an
inverted bit that no logic reads, is equivalent. When we can show that, we
write ``equivalent: <reason>`` in the row's note, keep the row, and draw
another row in the same area with the next seed.

Known weaknesses
----------------

- ``check_pins.py`` checks banks, I/O standards, pairs and clock pins, not
  the board's ball for every signal. A ``move_locate`` to a free ball of the
  same bank with no special function survives it.
- ``check_flow.py`` does not look at the synthesis options other than the
  top and the netlist, nor at the placer options of nextpnr.
- The smoke test sends short frames without loss, so faults in the resend,
  timer and error paths will often survive it, and the run then fails.
- A file is drawn before its line, so the lines of small files are drawn
  more often than those of large ones.
- The RTL operators are textual. A condition that spans lines is not
  negated, and ``invert_rhs`` needs the whole assignment on one line.

Log
---

A row leaves the table only when its line is gone or it does not build.
Each removal adds a bullet here with the row's id, the reason and the id of
the row drawn in its place.

* rtl-1: line gone, ``find_first256.sv`` was removed when the engine moved
  to 64-bit lanes. Replaced by rtl-3.
* rtl-2: line gone, ``at_or_after256.sv`` was removed in the same change.
  Replaced by rtl-4.
