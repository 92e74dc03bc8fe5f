Release 1.5: build attempts
===========================

Release 1.5 is to sign off steppings A, B, C and C1, derivative D and speed grade E from one clean checkout with
``make signoff SIGNOFF_ARGS=--release THREADS=8 JOBS=8``. Two attempts on clean checkouts stopped at a project
check before the whole run finished, each on a fault in the make files rather than in a layout. Release 1.5 is not
yet made, and the next attempt starts from commit bf3f3ce or later.

.. list-table::
   :header-rows: 1

   * - Commit
     - Where it stopped
     - Cause and fix
   * - 50f31f3
     - ``clamp-slack-fault`` in stepping A's checks, after 9.1 minutes
     - The fault made a copy of the constraints with a shorter ``clk_core`` period by a text substitution on the
       ``create_clock`` line, which now reads the period from a variable, so the copy was not cut. The fault now
       sets ``TSR_CORE_PERIOD=5.0`` and fails as it must (``FAIL  clamp path slack 1.386 ns (required 3.00)``),
       commit 62fdb97.
   * - 62fdb97
     - ``check-spare-map`` in stepping B's checks, after 30.8 minutes
     - The make template for the own-level spare maps of derivative D and speed grade E defined ``SPARE_MAP``,
       which overrode stepping A and B's command of the same name, so their map ran without stepping A's DEF
       (``FAIL  inputs  the map of steppings A and B needs the final DEFs of both``). The template's command is
       now ``SPARE_MAP_OWN`` (commit bf3f3ce). On that attempt's build, ``check-spare-map`` and
       ``spare-map-fault`` then passed and failed as they must.

The second attempt reached ``SIGNOFF PASS tsr: 30 passed`` with the release bars for stepping A before it
stopped, and the final DEFs of steppings A and B were ``09c24c70`` and ``4f3e7c2e``, as released.

After the fix, ``make -n -B`` of ``signoff-a`` to ``signoff-d`` on that attempt's build, with continuation lines
joined and lines sorted, was compared with the same on release 1.4's commit ce554f7. The only differences are
the clamp fault above and one added run of derivative D's spare map on its intact layout ahead of its faults.
Speed grade E's own targets ran whole in run record r24.
