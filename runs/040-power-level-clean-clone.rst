Run 040: the power level from a clean clone, and the mutant row tried again
===========================================================================

The mutant row of ``padma_rrc64-power`` is a ``tool:`` row, because
sign-off's proof, which would replace a mutant that changes no output, did
not decide the five survivors on the whole chip. We tried it again in two
ways, and took the level's sign-off at the head from a clean clone.

Mutant check at patience 40
---------------------------

Sign-off's bench and mutant checks ran on the level with ``patience = 40``
in a scratch configuration that includes ``signoff/padma_rrc64_power.toml``
(``--only lock,design,bench,mutants``, 338 s for the mutants). The result
equals patience 1 and 6::

  OPEN  mutants      1 of 2 items passed, 338 s
          fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)

The command line that sign-off writes beside each proof shows why. Each
survivor's proof runs under a processor limit of 20 s, and that limit is
the same at patience 1 and 40, so patience does not give the proof more
time. The pending row now says so.

Level sign-off from a clean clone of 9e45c15
--------------------------------------------

``make gating-signoff`` on a clean clone of 9e45c15 with an empty build
folder built release 3.0's layout and ran the level's sign-off and its own
checks in 93 minutes, ending with ``14 passed, 0 failed``. The drc item,
with the kit's extra rules, took 4,166 s.

.. code-block:: text

  SIGNOFF OPEN padma_rrc64-power (not signed off): 28 passed; open: mutants; not applicable: lock, frozen, rebuilt, levels, faults

Lock is not applicable in the clone only. The mutant count is the one that
run 038 took in the checkout, now from a clean build: 25 of 30 against 26,
and 19 of 20 in control logic against 14. The figures equal run 039's:

==================================  ========  ===========
figure                              run 040   bar
==================================  ========  ===========
standard-cell power, sustained      19.89 mW  <= 35.0 mW
SRAM macro power                    14.12 mW  <= 14.2 mW
pad power                           27.50 mW  <= 27.6 mW
whole chip                          61.52 mW  <= 76.8 mW
setup / hold slack                  +0.431 / +0.036 ns
IR drop                             0.54%
idle share (own check)              10.87%    <= 15%
==================================  ========  ===========

The rebuilt GDS equals release 3.0's digest on all 56 layers
(``make gds-digest-3.0``).

Control-draw survivor 103
-------------------------

The control draw leaves one survivor, 103 (``in_reset`` of the
configuration registers stuck at 0), which the earlier notes had not
listed: they gave 20 of 20 from an older count. The bar of 14 is met either
way. A miter of the mutated configuration registers against release 2.1
(``m103_in_reset`` in ``make power-mutant-miters``) passes by induction in
32 s, with its cover, so no output of the unit changes and no test can
catch it.

Full-bank bitmap engine miter
-----------------------------

The bitmap engine's miter with the full bank models was undecided at
903 s. Its models keep the words in a packed vector, so the formal front
end mapped every bank of both sides to 16,384 flop bits. With ``--memory
words`` each bank is a solver array, one array shared by the two sides,
and the miter asserts in every tick that both sides write the same enable
bits, row and enabled data (``tests/power_formal/README.rst``, Memories as
arrays). ``make power-formal`` on commit 05ada7f:

=======================  ======  =====  ========  =====
proof                    result  cover  time (s)  depth
=======================  ======  =====  ========  =====
bitmap engine            PASS    PASS   6         6
same, free read word     PASS    PASS   4         6
nine other proofs        PASS    PASS   1 to 108  4, 6
=======================  ======  =====  ========  =====

``make power-formal-bank-trial`` (bank 3 skips its clear after reset) fails
at bank 3's write check, as it must, and ``make power-formal-trial`` still
fails at ``req_valid_q``.

Landing check
-------------

``.ci/run`` with an empty HOME on a clean clone of 2bf6a4c: ``23 passed, 0
failed`` in 11 minutes 39 seconds.

What was not run
----------------

The other six levels were not run again here. Their inputs did not change
after run 039's clone (6494dec).
