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
folder (rows 5 and 6 were drawn with ``--under rtl/regs/``), and ``--unit
NAME`` to the files of one unit of the design:

.. list-table::
   :header-rows: 1

   * - Unit
     - Files
     - Bench
   * - ``engine``
     - ``retx_engine``, ``tx_control``, ``engine_ram``, ``ecc_correct72``, ``ecc_syndrome72``
     - ``tests/engine``
   * - ``scheduler``
     - ``scheduler``, ``qp_bits``
     - ``tests/engine``
   * - ``builder``
     - ``frame_builder``, ``header_templates``, ``fcs_append``, ``resend_buffer``, ``skid_buffer``
     - ``tests/port``
   * - ``sdram``
     - every file under ``rtl/sdram/``
     - ``tests/sdram``
   * - ``mac``
     - ``port_tx_mac``, ``rgmii_rx``, ``rgmii_tx``, ``rx_parser``, ``port_rx``, ``link_monitor``,
       ``rx_forward_buffer``, ``stream_prefetch``
     - ``tests/port``
   * - ``counters``
     - ``event_counters``, ``event_column``, ``stats``
     - ``tests/regs``

Every unit has at least two rows that are not equivalent. Rows 7 to 21 were
drawn two per unit with the next unused seeds, in the order of the table,
and seeds 19, 20 and 21 replaced the equivalent rows 7, 16 and 20.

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
each row, finds the row's line, writes the mutated line and runs the row's
check in the copy. RTL rows are first compiled with a Verilator lint run,
with warnings allowed, so that a fault that does not compile is not counted
as a catch.

The RTL changes while rows wait in the table, so a row's line is found by
its text rather than its number. The recorded line is used when it still
reads as the original. Otherwise the copy of the original text nearest to
the recorded number is taken, the earlier one on a tie. Failing that, a
line that differs from the original only in white space is taken, and the
mutated line is written with that line's indentation. The run names the new
line number. Only when no line matches in either way is the line gone.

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
     - the line no longer reads as the original, checked for equivalent rows too
     - fails until the row is removed
   * - did not build
     - the mutated RTL does not compile
     - neither, the row must be removed
   * - equivalent
     - the note gives the reason, and the row is not run
     - neither

Outside CI, ``python3 scripts/mutants.py run --top`` judges every RTL row
by its bench and also by the top-level CI set (``ci_tests`` of
``tb/run_tests.sh``), built from the mutated copy. A row is caught when at
least one of the two checks fails. The top-level tests run ``TB_JOBS`` at a
time in the order of the list, and the run stops after the first group with
a failed test, so a caught row does not pay for the rest of the set. A test
stopped by its wall-clock limit (``MUTANT_TEST_SECONDS``, 600 s by default)
is a time-out and never a catch. Both checks also run once on the unchanged
copy. CI runs only the bench judgement, because the top-level set takes 10
to 15 minutes per surviving row on one core and the whole of CI must stay
well inside 20 minutes.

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
- The sign-off calls (the Makefile and every script but ``ooc_*.sh`` and
  ``probe_*.sh``, which place units or probes alone) must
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

Results
-------

The rows were run on commit ``39592e9``, the commit that added rows 7 to
21, with the runner as this note describes it. The bench judgement is that
of CI, ``python3 scripts/mutants.py run --jobs 2``, which took 13 minutes on
a shared machine. The top-level judgement is ``run --top --jobs 2`` with
``TB_JOBS=1``, which took 70 minutes. A bench column of "caught" or
"survived" is the row's verdict in CI, and the last column names the first
top-level test that failed.

.. list-table::
   :header-rows: 1

   * - Row
     - Unit
     - Line
     - Operator
     - Bench
     - Top-level CI set
   * - constraints-1
     - constraints
     - ``constraints/slice.lpf:317``
     - ``change_io_type``
     - caught
     - not run, not RTL
   * - flow-1
     - flow
     - ``Makefile:10``
     - ``package``
     - caught
     - not run, not RTL
   * - rtl-3
     - link
     - ``rtl/link/link_core_rx.sv:143``
     - ``off_by_one``
     - caught
     - caught (smoke)
   * - rtl-4
     - link
     - ``rtl/link/link_core_rx.sv:204``
     - ``invert_rhs``
     - caught
     - caught (smoke)
   * - rtl-5
     - registers (SPI)
     - ``rtl/regs/spi_slave.sv:51``
     - ``invert_rhs``
     - caught
     - caught (smoke)
   * - rtl-6
     - registers (SPI)
     - ``rtl/regs/spi_slave.sv:39``
     - ``negate_condition``
     - caught
     - caught (smoke)
   * - rtl-8
     - engine
     - ``rtl/engine/ecc_syndrome72.sv:12``
     - ``swap_add_sub``
     - caught
     - caught (smoke)
   * - rtl-9
     - scheduler
     - ``rtl/engine/scheduler.sv:761``
     - ``swap_logical``
     - survived
     - survived
   * - rtl-10
     - scheduler
     - ``rtl/engine/qp_bits.sv:19``
     - ``off_by_one``
     - caught
     - caught (reset_rx)
   * - rtl-11
     - builder
     - ``rtl/port/resend_buffer.sv:99``
     - ``invert_rhs``
     - survived
     - survived
   * - rtl-12
     - builder
     - ``rtl/port/resend_buffer.sv:54``
     - ``invert_rhs``
     - caught
     - caught (reset_tx)
   * - rtl-13
     - SDRAM side
     - ``rtl/sdram/sdram_ctrl.sv:429``
     - ``negate_condition``
     - caught
     - caught (errors_and_stalls)
   * - rtl-14
     - SDRAM side
     - ``rtl/sdram/retention_pool.sv:251``
     - ``invert_rhs``
     - caught
     - caught (reset_tx)
   * - rtl-15
     - MAC
     - ``rtl/port/rgmii_rx.sv:33``
     - ``negate_condition``
     - caught
     - caught (smoke)
   * - rtl-16
     - MAC
     - ``rtl/port/rx_forward_buffer.sv:101``
     - ``swap_add_sub``
     - equivalent
     - equivalent
   * - rtl-17
     - counters
     - ``rtl/regs/stats.sv:92``
     - ``invert_rhs``
     - caught
     - survived
   * - rtl-18
     - counters
     - ``rtl/regs/event_column.sv:45``
     - ``invert_rhs``
     - caught
     - caught (errors_and_stalls)
   * - rtl-19
     - engine
     - ``rtl/engine/ecc_correct72.sv:23``
     - ``invert_rhs``
     - caught
     - survived
   * - rtl-21
     - MAC
     - ``rtl/port/port_tx_mac.sv:89``
     - ``negate_condition``
     - caught
     - caught (smoke)
   * - rtl-23
     - MAC
     - ``rtl/port/rgmii_tx.sv:62``
     - ``negate_condition``
     - caught
     - not run

Two rows survived both checks on the first run:

- rtl-9 lets the scheduler leave its offer state once either of its two
  offers, the frame to the builder or the slot read to the pool, has been
  taken. The other offer then stands outside that state, where nothing
  withdraws it. The engine bench tied ``txsel_ready`` and ``rrq_ready``
  high, and the top-level CI set passes with the fault, so no test offered
  a resend while exactly one of the two was low. The engine bench now holds
  each ready low now and then, apart from the other, pairs every slot read
  with its resend frame in order, and fails on rtl-9 (a PSN sent twice as
  new).
- rtl-11 starts ``read_held`` high after a reset. That moves one RAM word
  into the payload register with ``payload_valid``, but ``payload_start``,
  which every frame raises in the builder's SUM state before EMIT takes a
  payload beat, clears both, and so does ``release_slot``. It is marked
  equivalent, and rtl-22 was drawn in the builder in its place.

On the CI run of commit ``42c5a0b`` (``.ci/run`` on a fresh clone), the
bench judgement caught all 18 rows that are not equivalent, rtl-9 and
rtl-22 among them. The top-level judgement has not been run again since
the first run above.

Rows 17 and 19 are caught by their benches only. No test of the
top-level CI set reads the per-QP statistics words or sees the engine's
corrected-error flag.

With 13 RTL rows to judge, the bench judgement is the longest step of
``make mutants``. The rows' own times add up to about 21 minutes of bench
runs, most of it Verilator builds, and the link bench alone takes 403 s on
rtl-4. With the five baselines and three jobs we expect the step to take
about 8 minutes on an idle machine, against about 3 before these rows were
added. That was not measured in a CI run.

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
- A declaration that starts with an attribute, such as ``(* no_rw_check *)``,
  is not seen as a declaration, and an operator can widen it. Row 7 is such
  a row, and it is equivalent.
- The unit lists are written in the runner. A file added to a unit later is
  drawn only once it is added there, and ``--unit`` fails for a unit whose
  files are all gone.
- The top-level judgement names only the first failing test, and tests
  after it are not run.

Log
---

A row leaves the table only when its line is gone or it does not build.
Each removal adds a bullet here with the row's id, the reason and the id of
the row drawn in its place.

* rtl-1: line gone, ``find_first256.sv`` was removed when the engine moved
  to 64-bit lanes. Replaced by rtl-3.
* rtl-2: line gone, ``at_or_after256.sv`` was removed in the same change.
  Replaced by rtl-4.
* rtl-20: line gone, the reset of the transmit MAC's beat queue was taken
  off with the other resets of the port's data registers. The row was
  equivalent and rtl-21 already stood in its place, and rtl-23 was drawn
  for the MAC so that the unit keeps two rows that are not equivalent.
* rtl-7: line gone, the engine RAM's declaration was rewritten when the
  word RAM was banked, and the runner did not look at the lines of
  equivalent rows until later. rtl-19 already stood in its place.
