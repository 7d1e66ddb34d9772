MBIST fault runs 01: March C- against faulty memory models
==========================================================

The memory test had only been run on the kit's fault-free models, so nothing
showed that a fail flag ever rises. Two simulation models in ``tb/models``
replace the kit's macro files (``sram_1p512x32_fault.v`` and
``sram_2p512x16_fault.v``, modules ``RM_IHPSG13_1P_512x32_c2_bm_bist`` and
``RM_IHPSG13_2P_512x16_c2_bm_bist``). Each instantiates the kit's behavioural
core and changes only the pins around it; by hierarchical name it sets the
victim cell of a coupling fault, and an armed model's array starts with
defined arbitrary words instead of x. They replace the unused
``*_stuck.v`` models, and the unused copy of the clock gate's model is gone. ``+mem_fault=KIND`` and
``+mem_fault_inst=TEXT`` (a substring of ``%m``) pick the fault and the one
faulty instance. The kinds are: a data bit stuck at 1 in one word (in the
cell, or on port A's or port B's path alone), an address bit of one port's
decoder stuck at 0 or 1, and an idempotent coupling fault ``<up;1>`` (or
``<down;1>``). ``+mem_fault_when=bist`` keeps a fault to BIST mode. An armed
model prints one ``MEMFAULT`` line, and every run checks how many it expects.
Unarmed, a model passes the pins through unchanged: four runs give logs
byte-identical to the same runs on the kit's files.

All runs used the event-driven simulator named in ``tools/README.rst``
(seed 1, 4 threads) on commit ``2181248``, with the partition testbench's
new directed tests already in place (its ``test_mbist(fault)`` and
``+fault=N`` unchanged). Three benches were used.
``fault_models_tb`` (in ``tb/models``) marches one model of each macro
through its BIST pins alone. ``lrc_stripe_tb +test=mbist +fault=N`` runs the
partition's own march and expects ``bist_fail == 1 << N``.
``criffel_lrc_tb +test=mbist`` runs the controller through the TAP twice;
the new ``+mbist_expect=HEX`` makes every test end with exactly that flag
word in ``MBIST_STATUS[27:4]``, ``done`` high, ``running`` and ``refused``
low, and ``pass`` high only for a word of zero; while a test runs, no flag
outside the word may show. At the top the faults act in BIST mode only.
With a fault active all the time, the rows that the bench sends around the
tests mismatched and the run failed on them: a stuck bit in stripe 1's left
bank 0 changed the map words at columns 744 and 780 each time the bench sent
scene row 0, while the MBIST status matched ``+mbist_expect=000040``.

``make mbist-faults`` runs the 37 runs of the first three groups in 26 to
43 s, depending on the machine's load (about 0.1 s a model run, 0.2 s a
partition run, 3 to 6 s a top-level run). ``make mbist-faults-controls``
runs the 13 controls in 21 to 28 s: runs that must fail, and the comparison
with the kit. Every result below is from one pass of both targets.

===========================  ======================================================  ======================  ========================  ===================
run                          fault                                                   instance                expected flags            result
===========================  ======================================================  ======================  ========================  ===================
m_none                       none                                                    fault_models_tb         none                      pass
m_none_port_a                none, 2P marched through port A alone                   fault_models_tb         none                      pass
m_stuck                      stuck-at-1, word 300 bit 3 (cell)                       u_ram1p, u_ram2p        both, first in element 1  pass
m_stuck_2p_port_b            stuck-at-1 on port B (write path)                       u_ram2p                 2P                        pass
m_stuck_2p_port_a            stuck-at-1 on port A (read path)                        u_ram2p                 2P                        pass
m_addr_b                     port-B address bit 4 stuck at 0                         u_ram2p                 2P                        pass
m_addr_b_march_port_a        the same, 2P marched through port A alone               u_ram2p                 none (missed)             pass
m_addr_a                     port-A address bit 0 stuck at 1                         u_ram1p, u_ram2p        both                      pass
m_cfid                       CFid <up;1>, aggressor 301 above victim 300             u_ram1p, u_ram2p        both, first in element 3  pass
m_cfid_ascending             the same, all elements ascending                        u_ram1p, u_ram2p        none (missed)             pass
m_cfid_low_aggr_ascending    CFid <up;1>, aggressor 300 below victim 301, ascending  u_ram1p, u_ram2p        both                      pass
m_cfid_down_last_read        CFid <down;1>, aggressor 510, victim 511                u_ram1p, u_ram2p        both, first in element 5  pass
p_none                       none (models unarmed)                                   --                      000000                    pass
p_none_unmatched             stuck, instance text matching nothing                   --                      000000                    pass
p_stuck_m0                   stuck-at-1, word 0 bit 0                                u_left_bank0            000001                    pass
p_stuck_m1                   stuck-at-1, word 511 bit 31                             u_left_bank1            000010                    pass
p_stuck_m2                   stuck-at-1, word 300 bit 3                              u_right_bank0           000100                    pass
p_stuck_m3                   stuck-at-1, word 137 bit 16                             u_right_bank1           001000                    pass
p_stuck_m4                   stuck-at-1, word 300 bit 3 (cell)                       u_left_map              010000                    pass
p_stuck_m5                   stuck-at-1, word 511 bit 15 (cell)                      u_right_map             100000                    pass
p_stuck_m4_port_b            stuck-at-1 on port B, word 42 bit 7                     u_left_map              010000                    pass
p_stuck_m5_port_a            stuck-at-1 on port A, word 300 bit 0                    u_right_map             100000                    pass
p_addr_b_m4                  port-B address bit 4 stuck at 0                         u_left_map              010000                    pass
p_addr_b_m4_bit0             port-B address bit 0 stuck at 1                         u_left_map              010000                    pass
p_addr_b_m5                  port-B address bit 8 stuck at 1                         u_right_map             100000                    pass
p_cfid_m1                    CFid <up;1>, aggressor 301, victim 300, bit 3           u_left_bank1            000010                    pass
p_cfid_m2                    CFid <up;1>, aggressor 511, victim 0, bit 31            u_right_bank0           000100                    pass
p_cfid_m4                    CFid <up;1>, aggressor 300, victim 299, bit 0           u_left_map              010000                    pass
p_cfid_m5                    CFid <up;1>, aggressor 480, victim 17, bit 15           u_right_map             100000                    pass
p_cfid_down_m0_last_read     CFid <down;1>, aggressor 510, victim 511                u_left_bank0            000001                    pass
t_none                       none (models unarmed)                                   --                      0x000000                  pass
t_none_expect_zero           none, +mbist_expect=000000                              --                      0x000000                  pass
t_stuck_s0_m3                stuck-at-1, word 300 bit 3                              u_stripe0 right bank 1  0x000008                  pass
t_stuck_s1_m0                stuck-at-1, word 300 bit 3                              u_stripe1 left bank 0   0x000040                  pass
t_addr_b_s2_m5               port-B address bit 4 stuck at 0                         u_stripe2 right map     0x020000                  pass
t_cfid_s3_m4                 CFid <up;1>, aggressor 301, victim 300                  u_stripe3 left map      0x400000                  pass
t_cfid_down_s1_m5_last_read  CFid <down;1>, aggressor 510, victim 511                u_stripe1 right map     0x000800                  pass
c_prefix_none                none, pre-fix 2P wrapper                                --                      000000                    pass
c_prefix_stuck_m4            stuck-at-1 (cell), pre-fix 2P wrapper                   u_left_map              010000                    pass
c_prefix_addr_b_m4           port-B address bit 4 stuck at 0, pre-fix wrapper        u_left_map              010000 (gets 000000)      fails, as it must
c_prefix_addr_b_m5           port-B address bit 8 stuck at 1, pre-fix wrapper        u_right_map             100000 (gets 000000)      fails, as it must
c_stripe_other_macro         stuck-at-1, +fault=3 given                              u_right_map             001000 (gets 100000)      fails, as it must
c_top_wrong_expect           CFid <up;1>, +mbist_expect=800000                       u_stripe3 left map      0x800000 (gets 0x400000)  fails, as it must
c_top_expect_no_fault        none, +mbist_expect=000040                              --                      0x000040 (gets none)      fails, as it must
c_top_fault_no_expect        stuck-at-1, no +mbist_expect                            u_stripe1 left bank 0   none (gets 0x000040)      fails, as it must
c_top_short_drain            CFid <down;1> at the last read, controller drain 5      u_stripe1 right map     0x000800 (gets none)      fails, as it must
c_same_stripe_mbist          none, log compared with the kit's macros                --                      as the kit                same log as the kit
c_same_stripe_rows           none, log compared with the kit's macros                --                      as the kit                same log as the kit
c_same_top_workload          none, log compared with the kit's macros                --                      as the kit                same log as the kit
c_same_top_mbist             none, log compared with the kit's macros                --                      as the kit                same log as the kit
===========================  ======================================================  ======================  ========================  ===================

The ``m_`` runs show the properties that the fault kinds are meant to have.
A port-B address fault is missed by a march through port A alone, and found
when port B writes. The coupling fault with the aggressor above the victim
is found first in element 3 and missed when every element ascends. With the
aggressor below the victim it is found in an ascending march too. With
``<down;1>`` and the victim at word 511, only the last read of the march
(element 5, word 511) finds it.

Controls
--------

The pre-fix wrapper, ``git show 42587c7:rtl/lrc_sram_2p512x16.v``, is
written to ``build/faults/prefix/`` and takes the place of the current file
in the file list. With it, the port-B address fault runs end on ``BENCH FAIL
... march with a fault in macro 4: bist_fail 000000`` (and macro 5). The same
runs pass on the current RTL (``p_addr_b_m4``, ``p_addr_b_m5``). A fault-free
run and a stuck bit in the cell still pass with the old wrapper. At the top,
a wrong ``+mbist_expect`` fails, and so do an expected flag with no fault and
a fault with no ``+mbist_expect``. A copy of ``lrc_mbist_ctrl.v`` whose drain
is 5 cycles instead of 8 fails ``t_cfid_down_s1_m5_last_read``, because the
last read's flag no longer reaches ``fail_flags``. By hand, the same copy
passed the fault-free ``+test=mbist`` and ``t_cfid_s3_m4``, whose fault is
found early. Drains of 3, 4 and 5 failed, and 6 and 7 passed, so the RTL's 8
leaves 2 cycles of margin. A model with no fault selected passes every
normal run: ``p_none``, ``p_none_unmatched``, ``t_none``,
``t_none_expect_zero`` and ``c_prefix_none``. The four ``c_same_`` runs
(partition ``mbist`` and ``rows``, top ``workload`` and ``mbist``) give the
same log as with the kit's files.

Commands, from the project root::

    make mbist-faults             # 37 runs, all pass
    make mbist-faults-controls    # 9 must-fail or pre-fix runs, 4 log comparisons
    make bench-sim                # the ten BENCH_RUNS in the simulator, all pass, 16 to 18 s
    make unit                     # lrc_front_end_tb and lrc_solver_tb, both pass, 1 to 1.5 s
    make bench BENCH_DIR=build/faults/verilator   # Verilator, ten runs pass after the bench edit

Each target prints one line a run and exits non-zero on any run that fails,
crashes, leaves no log, ends without ``BENCH PASS`` or arms the wrong number
of models. This was seen with the simulator command set to ``false`` (no log), with an unknown
fault kind (the model's ``$error``, exit 1), with a wrong ``+expect`` and
with a run that armed two models where one was expected.

Mutants that the fault runs see
-------------------------------

The sign-off command's mutant runs use the kit's fault-free models, so three
mutants of its draws survive every testbench run there: partition mutant 30
(the collar's ``pin_ren`` stuck at 0, so no read is compared) and top-level
mutants 16 (the march's ``descending`` term stuck at 0 for element 3) and 101
(the collar's ``port_men`` stuck at 0). Each was applied by hand to a copy of
its RTL file in ``build/mutfault`` and run with the fault models through the
TAP. The coupling fault of ``t_cfid_s3_m4`` failed all three
(``MBIST status 0x0000003 at the end``, where ``0x4000001`` was expected),
and the same copies passed the fault-free ``+test=mbist``, as the sign-off
command's runs do. These runs are not part of the targets.

Not run
-------

The fault models were run in that simulator only, not in Verilator or on the final
netlists. Not modelled: stuck-at-0, transition faults, inversion and state
coupling faults, coupling between bits of one word (which a solid data
background, as the collar writes, covers only in part), and faults in two
macros at once. A port-A address fault of a two-port macro was run in the
model bench only (``m_addr_a``), not in the design. Each top-level fault runs the mbist test's two marches
in one stripe. The partition's new tests (``bist_enable``, ``seam``,
``sampling``) are not part of these targets. The unit benches ran with their
defaults (12 rows for the front end, 16 rows and seed 1 for the solver). Both
were seen to fail on their own error injection (``+inject_error``,
``+corrupt=1000``).
