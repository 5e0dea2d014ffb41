Rebuild of release 1.1 with the two-field bench
================================================

The machine came up new with an empty ``/var/cache``. ``make -k signoff
SIGNOFF_CORES=8 SIGNOFF_FLAGS=--record`` ran without a stop in a clean clone
of b1c9e96 (release 1.1's design and flow, as at e80e20b) on an empty build
folder, from 17:55:19 to 21:50:26 on 22 December: 3 h 55 min 7 s. The bench
work on the two-field sweep, its Verilator builds and a CI rehearsal ran beside
it, so the stages took longer than in ``signoff_6.rst``: the detailed route
took 1 h 20 min 17 s on twelve threads, against 30 min 17 s there, with the
same marker count after every pass (15032, 1103, 481, 10, 2, 2, then 1 for
eleven passes, 0 after 18).

Both final databases are the ones of ``signoff_6.rst`` byte for byte, by the
sha256 prefixes recorded there:

.. list-table::
   :header-rows: 1

   * - File
     - sha256, first 16 digits
   * - ``build/mud/6_final.odb``
     - 0788bf7aafc453af
   * - ``build/mud/6_final.v``
     - 3ce9474fb8d48ca7
   * - ``build/errors_clear/6_final.odb``
     - ecffeaeec605c46d
   * - ``build/errors_clear/6_final.v``
     - c7a0ceb6245da3c3

::

   SIGNOFF PASS mud: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS mud_errors_clear: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The project's own checks passed on both databases (scan shift, four-state
reset, port-register clocks, utilization 57.4% of the L, SLVT share,
ungated flops, power ratios 0.071 and 0.505). Both runs rewrote
``runs/signoff.csv``, and it stayed equal to the committed file.

Bench change on the built ECO
-----------------------------

The clone was then moved to 4aea88f, which changes only the bench patch,
adds the hand-made mutants and their check, and changes documents.
``make eco`` took 11 s and redid only the patched copy: it copied
``rtl/`` and ``tb/``, applied both patches and touched ``sources.done``.
The synthesis sum did not change, so ``1_synth.v``, ``6_final.odb``,
``6_final.gds`` and ``mud.lef`` kept their times (20:43:19, 21:01:12,
21:03:22 and 21:03:29) and no cone, placement, route or final step ran.

``make -k eco-signoff SIGNOFF_CORES=8 SIGNOFF_FLAGS=--record`` on the same
database with the new bench:

21:52:37 to 22:48:15 (55 min 38 s). The sign-off run passed with the bench
(16 of 16) and gate-level simulation (24 of 24) on the two-field sweep, and
every figure equal to the first run's, so ``runs/signoff.csv`` again stayed
equal to the committed file::

   PASS  bench        16 of 16 items passed, 799 s
   PASS  gatesim      24 of 24 items passed, 1394 s
   PASS  mutants      2 of 2 items passed, 2046 s
   SIGNOFF PASS mud_errors_clear: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The own checks passed again, the hand-made mutants among them
(``eco_mutants: pass, 15 mutants``, every first failure as in
``eco_errors_clear.rst``), and the power ratios with the patched bench
stayed at 0.071 and 0.505.

CI
--

``.ci/run`` from a clean clone of 4aea88f with an empty HOME passed in
19 min 24 s (``make ci`` 19 min 17 s), beside the rebuild's sign-off run of
release 1.0 on eight threads. The ECO's function groups took 1 min 33 s
(bench 16 of 16 with the two-field sweep), and 1.0's function groups on
1.0's bench passed with coverage and mutants in 5 min 20 s.

Not run
-------

``--release`` was not run on the rebuilt databases, and ``make handoff``
was not run in this clone: the databases are those of ``signoff_6.rst``
byte for byte, whose hand-off passed.
