Floorplan and scan check on a planted fault
===========================================

The floorplan and scan check (``make check-part``, ``make check-top``) passed on both placed levels of
the trial placement. To see that it fails, it was run on a copy of the placed partition in which one
bundle-store macro was turned and the scan input of the 101st scan flop was disconnected. It reported
both and exited with status 1. The first time the macro was turned to ``MX``; once the floorplan of
commit ``01bd373`` and later mirrored the lower store macro about x on purpose, the check accepts
``R0`` and ``MX`` for the store, and the plant was repeated with ``R180`` on that floorplan::

    FAIL  macro_places           buffers on the south and north sides, store at the east end; 1 misplaced
    FAIL  scan_chains            11505 flops on chains at this level, 1 chains broken {scan_in[1]->}
    floorplan check of nce_part: 7 passed, 2 failed

The copy was made by a throwaway script in the build folder and is not part of the flow.
