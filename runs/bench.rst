Bench
=====

bench-1 ran ``signoff run --only lock,design,bench`` after the workload and Doppler cases were shortened to fit the
bench's time aim, with 4 filler symbols in place of 16 between compressed integrations. Four runs failed, for
example::

    fail run/test=doppler: BENCH FAIL, after: ERROR 3808177.7 ns: report record 2 is 000303a5 06a88325 00252c35
    00000000 00000000 06c02500, expected 000303a5 06a89725 00252b35 00000000 00000000 06892500

The Doppler estimate in the record differed. With fewer fillers the next integration opened while the tracker was
still updating, so the estimate that it took depended on extraction time, a timing dependence that the
specification had left open. We made the rule exact: an integration opens only after extraction and tracking of the
previous one have ended. integration_control waits for that, the model and the specification say the same, and the
cases were regenerated.

An earlier run had also failed ``+test=resets``: a core register read cut by core_rst_n 6 or 7 hclk cycles into it
ended OKAY with 0x00000000, because the reset cleared the held read data while the acknowledge was still crossing.
The held read data now has no reset.

bench-2, after both fixes::

    PASS  bench        15 of 15 items passed, 44 s
            note: the runs took 69 s in all; over 40 s makes gatesim and mutants slow
    figures: bench_symbol_cycles=19244 bench_writeback_cycles=3 bench_extract_cycles=8

The runs still take longer than the 40 s aim (59 to 69 s), because the design simulates at about 55,000 core cycles
a second. The full-scale run uses the 24-symbol case, since the 120-symbol case alone takes about 45 s.
