Testbench runs over seeds, four-state runs and sign-off function checks
=======================================================================

All runs are of the RTL at combining depth 15 with the testbench as fixed below, at
``+period_ns=1.111``. Verilator runs were built with ``make bench-build`` (about 2.5 minutes
on 3 jobs), and every test was run with seeds 1 to 10, three runs at a time. Four-state runs
used ``make bench-poppy-one`` with the same tests and seeds, one at a time.

Testbench faults
----------------

The resets run hit the 40 us watchdog. The step that leaves a store waiting through a core
reset called ``push_store``, which waits while four warps are queued. The queue was usually
full when the reset was asserted, and nothing leaves it while ``st_ready`` is 0, so the run
stopped there. The warp now goes straight onto the queue.

``partial_rmw`` failed on every seed once the depth became 15. Its threshold case wrote a
drain threshold of 7 and expected a lone partial entry to drain at once, which is only true
at depth 8 (7 free entries against a threshold of 7). The threshold is now one less than
``wcb_pkg::COMBINE_DEPTH``, so the case still sits on the boundary of the rule at any depth.

Design faults
-------------

With the hang gone, resets fails on every seed in both simulators::

    BENCH ERROR at 2227.762 ns, cycle 2003: ring packet 2ce9c1ee323c out with none in flight

The ring node loads its input skid on ``ring_in_valid`` and its own ready register, without
the ``ring_rst_sync_n`` gate that the ``ring_in_ready`` port has. In the two ring edges before
the node's reset arrives it takes a packet that the port refused, and sends it on. A private
copy with the node's valid gated by ``ring_rst_sync_n`` passed resets on seeds 1 to 20. The
store and read ports have the same ungated push, but the top's reset at A3 flushes what they
take, so no effect was seen there.

In the four-state simulator, 65 RTL assertions fail at the first clock edge of every run (the
credit balance in ``wcb_top`` and four checks per bank in ``wcb_picker``). Their
``disable iff`` terms use resets from flops without a reset pin, which are still X at that
edge. No assertion fails later, and no control output is unknown after reset. The four-state
make rule ignored the simulator's exit code and is now made to fail on it.

Results
-------

=========================  ==========  ==========================================
runs                       passed      failing
=========================  ==========  ==========================================
Verilator, 12 x 10 seeds   110 of 120  resets, every seed (ring node)
four-state, 12 x 10 seeds  0 of 120    resets as above, and the assertions at the
                                       first edge in every run (110 say BENCH PASS)
sign-off, wcb_top          lock        design (no ``macros`` entry for
                                       wcb_partition), bench (resets)
sign-off, wcb_partition    lock,       bench (resets)
                           design
=========================  ==========  ==========================================

The 120 Verilator runs took 129 s of CPU together, the four-state runs 327 s. In the sign-off
the twelve runs took 25.3 s (top) and 26.4 s (partition) of the 40 s allowed, and the bench
check 133 s and 151 s with its build. The store rate is 128.0 bytes per cycle and the read
latency 8 cycles::

    FAIL  bench        15 of 16 items passed, 133 s
            fail run/test=resets: BENCH FAIL: 1 errors, after: BENCH ERROR at 2201.528 ns, ...
    figures: bench_store_bytes_per_cycle=128 bench_read_latency_cycles=8

Mutants and coverage
--------------------

Both sign-off checks stop before they start, because every run must pass with no mutant on::

    ERROR mutants      0 of 1 items passed, 255 s
            error run: with no mutant on, run test=resets of wcb_tb does not pass ...
    ERROR coverage     1 of 2 items passed, 140 s

No mutant has therefore been drawn, and the partition's mutant run was not tried. As a
stand-in for coverage, the bench was built with Verilator's line coverage (which also counts
each arm of every branch) on the private copy with the ring fix. The twelve runs reach 319 of
322 RTL points (99.1%). The three left are the saturation of CORR_COUNT and UNCORR_COUNT in
``wcb_error_log``, which needs 2^32 events, and the clear waiting in its drain state for
stores still in flight, since every clear in the bench starts with the store side idle.

Open
----

The ring node fault and the assertions at the first edge are for the RTL. After the fix, the
mutant runs of both configurations and the sign-off coverage are still to be run, and every
survivor answered with a test. The clear's drain wait can be reached by starting a clear
while multi-round warps are in flight. The count saturation will need an exclusion with its
reason.
