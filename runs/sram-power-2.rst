Sign-off's SRAM pricing tried again
===================================

Run ``sram-power-2`` ran ``signoff run signoff/harq_combiner.toml --only power
-j 4`` (signoff 1.6d, the command as installed) on A0's routed layout of
commit bf4ce2f, which holds the hashes of release 1.0, to see whether the
pending row ``sram_power`` still stands.

The power group passed its four items in 95 s with the same figures as the
record: ``power_mw`` 35.840 mW and ``macro_power_mw`` 7.623 mW, the SRAM rows
of run ``release-10``. Sign-off still prices each SRAM access at about the
square of its rate, so the row stays, and the own count (``make sram-power``,
25.774 mW for A0's SRAMs in run ``sram-power-1``) still stands in. The other
configurations were not run again.
