Stepping B's sticky flag in the records unit bench
==================================================

Stepping B's sticky saturation flag had one directed case in the top bench (``sticky_flag``), which sets the
flag from a written symbol, clears it with the next trailer and cuts a saturated frame with a core reset. No
case set it from a dropped symbol, since the back-pressure run has no saturation, and sign-off drew no mutant
in the flag's logic, so the rest of its rules had no test that could fail. No layout or sign-off was run for
this record. Every figure below comes from ``make unit-b`` at commit 9fafc07, seed 1.

Change
------

The records unit bench (``tests/unit/reccmd/rec_tb.sv``) now checks trailer bit 23 in every trailer. Built with
``STEPPING_B`` it expects the bit set exactly when a symbol that the frame closed has a valid entry with its
saturation bit set, and otherwise zero, as in stepping A. Two frames were added: one whose only saturation bits
sit in absent entries (valid bit clear), and one after a core reset that cuts a frame whose first symbols were
saturated. The frame ``no room`` of the queue-full run already drops all its five symbols, and one of them is
saturated. ``tests/unit/reccmd/run.sh --stepping-b`` runs the bench on stepping B's patched copy and then on six
mutants of the flag, each a patch of ``rec_builder.sv`` that names the check that must catch it.

Results
-------

::

   rec_tb: 43462 passed, 0 failed
   mutant absent_entries: caught by 'saturation flag' (5 failures)
   mutant any_state: caught by 'saturation flag' (3 failures)
   mutant late_clear: caught by 'saturation flag' (6 failures)
   mutant no_clear: caught by 'saturation flag' (6 failures)
   mutant no_reset: caught by 'saturation flag' (1 failures)
   mutant written_only: caught by 'saturation flag' (1 failures)
   43468 passed, 0 failed

The same bench on stepping A's RTL (``tests/unit/reccmd/run.sh``) passes with bit 23 zero in every trailer
(43,462 checks in ``rec_tb``). The run takes about 75 s, most of it the seven Verilator builds.

.. list-table:: Before and after
   :header-rows: 1

   * - Rule of the flag
     - Before
     - After
   * - set by a dropped symbol
     - no case
     - ``no room`` (``written_only`` caught)
   * - cleared by the trailer write
     - ``sticky_flag`` only
     - six frames (``no_clear`` caught)
   * - valid bit qualifies the saturation bit
     - no case
     - ``saturation bits of absent entries`` (``absent_entries`` caught)
   * - taken only in the decision
     - no case
     - ``waiting trailer`` and two more (``any_state`` caught)
   * - cleared by the core reset
     - ``sticky_flag``
     - ``after a reset in a frame`` (``no_reset`` caught)

Failed attempt
--------------

In the first version of the reset frame, ``no_reset`` survived. The reset came after three closed symbols, and
with the default presence pattern none of them had a saturated valid entry, so the flag was already clear when
the reset came. The frame now has every antenna present, so symbol 0 saturates on antenna 0 and symbol 2 on
antenna 3 before the reset.

Not covered
-----------

The top bench still sets the flag from a dropped symbol in no case. Stepping C1's copy is not run in this bench,
since its records unit has the clamp count's inputs, and its flag logic is stepping B's unchanged.
