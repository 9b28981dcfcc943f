===================================
Quadrant partition: whole sign-off
===================================

``signoff run signoff/tlu_quadrant.toml --record`` on the routed partition of
``runs/partition_route.rst`` (RTL of commit cf4dd1b, WRITE_QUEUE_DEPTH 6)
ended with ``SIGNOFF PASS tlu_quadrant: 27 passed``. Frozen, antenna, rebuilt,
levels, goals and faults had nothing to judge (ASAP7 has no antenna rules; no
ECO, committed view, hardened block, bounded goal or planted fault is listed
for this level). The run wrote ``runs/signoff.csv``.

Excerpt of the report::

    PASS  slack        36 of 36 items passed, 229 s
            note: paths that touch fakeram7_128x64 are estimates: the timing views are typical only
    PASS  drc          3 of 3 items passed, 832 s
            note: the deck ran on 36 of the die's 144 windows; --seed draws others
            note: 23432 markers lie in 10 rules that stock blocks break too, and are not judged
    PASS  gatesim      24 of 24 items passed, 851 s
    PASS  ir           2 of 2 items passed, 871 s
            note: static, with ideal supplies: VDD over its 16 pin shapes on M6; VSS over its 16 pin shapes on M6
    PASS  mutants      2 of 2 items passed, 908 s
            note: survivor 95 (control): rtl/tlu_write_queue.sv:41: g_bank[5].u_queue.push stuck at 1 in
                  'push & write_slot[i]', in the logic of g_bank[5].u_queue.g_entry[2].u_gate.enable
    SIGNOFF PASS tlu_quadrant: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Figures
=======

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, func, SS
     - +154.1 ps
   * - Hold slack, func, SS / FF
     - +29.5 ps / +6.3 ps
   * - Setup slack, shift, SS
     - +9,211 ps
   * - Clock latency / skew at flops / port skew
     - 269 ps / 27.8 ps / 14.3 ps
   * - Clock slew at typical
     - 28.2 ps (limit 60)
   * - Static IR drop (workload power)
     - 0.43% (limit 0.5%)
   * - Power (workload), of which the banks
     - 56.4 mW, 48.1 mW
   * - Synthesized cells, registers
     - 14,731, 8,007
   * - Placed cells (taps and fill aside)
     - 19,066
   * - Utilization
     - 56.0%
   * - Router markers, DRC markers judged
     - 0, 0
   * - Lines / branches covered
     - 100% / 100%
   * - Mutants caught, all / control
     - 100% / 95%

The bank timing and power rest on typical-only views, derated by 10%, so
these figures are estimates. Hold at FF has 6.3 ps; flat timing at the top has
not been run and may take some of it.

The one survivor changes only the write data that reaches a bank while its
write enable is low. A 4,000,000-cycle random run of the original and mutated
queue side by side showed no difference at the queue's outputs while they
are used; that is a random run, not a proof, and the survivor stays listed.
