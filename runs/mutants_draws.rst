Mutant draws with seeds 2 and 3
===============================

Sign-off's mutants check draws 30 mutants over the whole RTL and 20 more in control logic, and the bench must catch 26 and 14 of them. The default draw leaves two survivors. We ran two other draws on the frozen RTL (e47cb6f) with the bench of commit 474d33a, each into its own folder:

::

   signoff run signoff/bistre_mcc.toml --only mutants --seed 2 -j 4 --out build/mut_seed2
   signoff run signoff/bistre_mcc.toml --only mutants --seed 3 -j 4 --out build/mut_seed3

Both passed the bars, seed 2 with 26 of 30 and 19 of 20 (one more proved equivalent) and seed 3 with 26 of 30 and 20 of 20, but they left nine survivors between them. Each took a little over two minutes at ``-j 4``.

Survivors
---------

====  ======  ========================  ==============================================================  ================================================
Draw  Number  Place                     Change                                                          Test that now kills it
====  ======  ========================  ==============================================================  ================================================
2     14      ``mcc_reset_sync.v:27``   ``scan_mode`` stuck at 0 as the condition of ``stage_clear_n``  ``test=reset``, scan exit with rst_n low (below)
2     19      ``mcc_phase.v:239``       ``next_z[0]`` stuck at 0 in ``next_z - 16'd1`` of ``phi_down``  none, equivalent
2     25      ``mcc_phase.v:169``       ``sum0_word_parity`` stuck at 1 in the load of ``start_phi1``   none, unreachable
2     30      ``mcc_bank.v:42``         ``u_asc0.addr[3]`` inverted at ``A_ADDR``                       none, address permutation
2     95      ``mcc_correlator.v:143``  ``product_valid`` is never reset                                none, cleared by its input in reset
3     21      ``mcc_drain.v:77``        ``word`` is never reset                                         none, reaches only idle macro pins
3     23      ``mcc_bist.v:126``        ``bank_check`` is never reset                                   none, cleared by its input in reset
3     24      ``mcc_phase.v:184``       ``corr_rd_addr`` is never reset                                 none, reaches only idle macro pins
3     25      ``mcc_phase.v:143``       ``start_ready`` is never reset                                  none, cleared before it is used
====  ======  ========================  ==============================================================  ================================================

Survivor 14 takes the scan bypass out of the clear of the two release registers in ``mcc_reset_sync``. Every scan phase of the bench ended by dropping ``scan_mode`` and then starting an ordinary reset, so ``rst_n`` never acted while ``scan_mode`` was high and the mutant behaved like the design. Both scan phases of the bench (in the ``reset`` and ``bist`` runs) now end with ``rst_n`` falling 1 ns before ``scan_mode`` and ``scan_en``. Since ``rst_n`` then clears every register directly, the monitor requires ``bf_ready``, ``fp_valid``, ``bist_done`` and ``bist_fail`` low from edge E instead of E + 2. With the mutant the release registers keep their value, the units leave reset when scan mode ends and take it again only when the synchronizer catches up, so ``bf_ready`` rises for one cycle. The ``reset`` run catches it (``build/mut_seed2_after/mutants/runs/14.log``):

::

   scan mode for 8192 cycles in mid-traffic
   ERROR edge 191988: in reset at edge E+1: bf_ready 1, fp_valid 0, bist_done 0, bist_fail 0
   BENCH FAIL with 1 errors

No test within the specification can catch the other eight, for these reasons:

- 19 is equivalent. The vectoring CORDIC starts at z = 0 or -32768, and eight of its first thirteen step angles are odd, so ``next_z`` is always even at step 12, where ``phi_down`` is used. The final angle is therefore always odd, and ``phi`` never falls on a rounding midpoint, so no case can hold one.
- 25 of seed 2 would only show if a parity-0 zone finished its pair-0 phase while a completed parity-1 zone still waited for the phase estimator. That zone's first beat waits for ``bank_busy_asc[0]``, which falls when the drain reads the last ascending word of the previous parity-0 zone, and the phase estimator has started the waiting zone by the time the drain takes the phase of pair 254, well before that read.
- 30 inverts one address bit of ``u_asc0`` on reads and writes alike, which only permutes the words, and the bank is read only at words that the same zone wrote through the same port. This is a mutant that the checker sets aside when its analysis finishes, and on this design it does not.
- 95 and 23 lose the clear of a register whose input is a register with a reset (``partial_valid``, ``bank_check_early``) and whose clock runs during reset, since the BIST gate opens in reset. They are clear after the first edge of any reset, and the specification requires the clock to run during reset. The default draw's two survivors (27, ``last_sampled``, and 98, ``sample_loaded``) are of the same kind.
- 21 and 24 keep their value through reset, but every use waits for ``issuing`` or ``zone_active``, which are reset, and the next pair or zone loads them first. Until then they reach only the address pins of idle macros.
- 25 of seed 3 keeps a stale ``start_ready`` through reset. The next zone of that parity clears the flag with its own pair-0 sum, 256 beats before it can complete, so a stale flag never starts a zone.

Results
-------

=============  ===============  ==========================  ===============  ==========================
Draw           Run before       All, control                Run after        All, control
=============  ===============  ==========================  ===============  ==========================
seed 2         mut_seed2        26 of 30, 19 of 20          mut_seed2_after  27 of 30, 19 of 20
seed 3         mut_seed3        26 of 30, 20 of 20          mut_seed3_after  26 of 30, 20 of 20
default        signoff_fourth   29 of 30, 19 of 20          mut_default      29 of 30, 19 of 20
=============  ===============  ==========================  ===============  ==========================

``signoff run signoff/bistre_mcc.toml --only design,bench,coverage -j 4 --out build/mut_bench`` passed design (14 of 14), the bench (15 of 15, ``bench_zone_cycles=4096``, ``bench_zone_latency=33``) and coverage (99.829% of lines, 99.623% of branches). The twelve runs took about 4 s of wall time together. Twelve is the most that sign-off allows, so no run was added, and no new case was needed.

Not run here: the gate-level simulation with the new scan exit. The netlists in ``build/flow`` predate the RTL freeze, so the next ``make signoff`` will be the first to run it.
