Tile sign-off
=============

Run: ``signoff run signoff/mlse_tile.toml -j 4 --record`` at commit d6b72ec
(the routed tile of commit 953f382), 13 minutes.

The fourth whole run had ended OPEN on two items, both mended since:

- the gate-level runs stopped at the first clock edge on the top's SRAM
  wrapper assertion, whose conflict flops start at random before any reset;
  the wrappers now judge conflicts only after they have seen a reset
  (commit c3dc9ae);
- the mutants check caught 16 of 30, because the tile's configuration ran only
  the workload; with all twelve bench runs, and the new run ``ambiguous``
  for a surviving best-state mutant, it passes.

This run::

    PASS  slack        30 of 30 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  drc          3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    SIGNOFF PASS mlse_tile: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

Its figures equal those already in ``runs/signoff.csv``. Two mutants of the
draw survive within the bars: a stuck lookahead term in one modulo
comparator, which needs a metric difference pattern that no bench run was
seen to reach, and the reset value of ``acc_valid``, which only masks zero
record data and has no effect at the ports.
