==========================================
r17: First release run of 1.2
==========================================

``make signoff SIGNOFF_ARGS=--release`` ran in a fresh clone of commit
5e62ea3, placed beside the locked limits, with an empty build folder, an empty
HOME and four threads, in 92 minutes 20 seconds, and exited 2. It rebuilt
releases 1.0 and 1.1 byte for byte (final DEF md5 f3fb733b and c12292e7, as in
r14), ran the ECO 2 stage on 1.1's final database in 54 s (final DEF md5
c0344730; 3,009 cells changed, EQUIVALENT), and judged the three levels:

::

    SIGNOFF PASS tnr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS tnr_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF FAIL tnr_eco2 (not signed off): 28 passed; failed: goals, record; not applicable: antenna, rebuilt, levels, faults

Besides the listed power goal, the record check stopped at the release bars:

::

    error run runs/signoff.csv has no row for tnr_eco2: run once with --record, and commit it

A run of ``make LEVEL=tnr_eco2 signoff-level SIGNOFF_ARGS=--record`` on the
same layout (SIGNOFF OPEN, 28 passed, the goal open) wrote the level's rows,
committed in aa83338, and the release run was repeated as r18. Every project
check of r17 passed on the three layouts but the leakage check on 1.2, a
listed miss (1.3992 mW), and the status proof passed.
