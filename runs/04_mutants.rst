Mutants of the top testbench
============================

The first mutants run (commit 6adcd87) caught 21 of 30 mutants in the draw
over all modules, against a bar of 26, and 15 of 20 in control logic, against
14. The bench then gained two phases in test=segments: requests whose end of
headers falls one or two bytes into a new segment while verdicts are held, so
that a lane taking more ends than its credits allow fails, and one-beat
segments of flows that share a word address in the two context macros. Run
by hand on single mutated copies, these caught the admission history mutants
and a context macro enable stuck at 1.

The CI run on the commit that added them gave:

::

   FAIL  mutants      1 of 2 items passed, 1314 s
         fail all: 73.333 % (at least 85), 22 of 30 caught (1 others proved equivalent, 1 set aside)

==================  ======  =====
Draw                Before  After
==================  ======  =====
all modules         21/30   22/30
control logic       15/20   15/20
==================  ======  =====

The two admission history mutants (hfc_ingress.sv:299) still survive in the
sign-off run, which starts from random register values: an entry that the
mutant never writes keeps its start value, and with some values it behaves
as the correct design. The other survivors were worked through and judged:

- hfc_context.sv:179 and :93, the write-back buffer's first slot and its
  pick: an entry can only be overwritten when its macro is read in two
  consecutive cycles, which the idle cycle after every segment rules out.
- hfc_mbist_ctrl.sv:68 and :79: the first delays the MBIST start by one cycle,
  which neither start bit can show; the second loses fail bits only on a
  wrong memory read, and the bench cannot plant a memory fault at the ports.
- hfc_lane.sv:311: MBIST may start while only the client counter's scrub is
  busy, and the wrapper ignores functional writes while MBIST holds the macro.
- hfc_aligner.sv:59 and hfc_parser_fields.sv:274: both change bytes at or
  beyond the beat's byte count, which the parser masks again.
- hfc_uri_bank.sv:265 (a decay shortcut when no epoch has passed) and the
  bank's scrub address and pointer mutants in the control draw were not
  worked through.

The miss stands in signoff/pending. The next step is a bench case that
starts a scrub pass and an MBIST test from a known traffic state, and a
planted memory fault through a [[fault]] entry.
