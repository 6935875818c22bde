Floorplan and scan check on a planted fault
===========================================

The floorplan and scan check (``make check-part``, ``make check-top``) passed on both placed levels of
the trial placement. To see that it fails, it was run once on a copy of the placed partition in which
one bundle-store macro was turned to ``MX`` and the scan input of the 101st scan flop was
disconnected. It reported both and exited with status 1::

    FAIL  macro_places           buffers on the south and north sides, store at the east end; 1 misplaced
    FAIL  scan_chains            11877 flops on chains at this level, 1 chains broken {scan_in[1]->}
    floorplan check of nce_part: 7 passed, 2 failed

The copy was made by a throwaway script in the build folder and is not part of the flow.
