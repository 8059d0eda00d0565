router faults at the macro pins
===============================

What was run
  make THREADS=8 route-slice (detailed route M2 to M6, filler cells), twice, then again
  after each fix below.

First detailed route: 5 faults where the macros of a column touch
  Violations left: 5 Metal Spacing on M4.
  violation type: Metal Spacing
        srcs: net:u_link1/_033_ inst:u_link0/u_macro
        bbox = (75.3300, 53.2320) - (75.3540, 53.2800) on Layer M4
  (and the same at u_link3/u_qstate0, u_link1/u_link2, u_pool0/u_pool1, u_pool1/u_counts)

Cause
  macros.tcl stacked each column's macros without a gap. The lowest pins of an SRAM lie
  0.048 um above its edge, and the M4 obstruction of the SRAM below is wide metal, which
  needs 0.072 um (the M4 spacing table). No route into those pins can be legal.

Fix
  The macros of a column now stand 0.096 um (two M4 tracks) apart. The columns grow by at
  most 0.29 um, and the short columns stay within 12 um of the north and south edges.

Second detailed route: 6 faults at u_qstate0
  Violations left: 3 Metal Spacing on M4, 2 Lef58SpacingEndOfLine on M4, 1 Short on M4.
  violation type: Short
        srcs: net:u_qstate0/_174_ net:VDD
        bbox = (61.6080, 61.0560) - (61.6440, 61.0800) on Layer M4
  The router reached two crowded fakeregfile pins (rdata_out[18] and one more) through a via
  just inside the macro (x = 0.036 um from its edge, where the fakeregfile has no M4
  obstruction), and the via's M4 pad met the macro's own VDD stripes, which begin at
  0.048 um. It kept that choice over 10 rounds and a rerun of the two nets. With the wires
  of every net with a pin within 0.7 um taken out as well, a rerun with another seed closed.

Fix
  flow/slice/route_repair.tcl (POST_DETAIL_ROUTE_TCL) does exactly that, up to five rounds,
  each with a new -or_seed. On the second layout it took three rounds (6, 6, 3, then 0
  violations, 48 s); on the final layout one round (3, then 0).

                          first route   stacked with gap   with route repair
  router violations       5             6                  0
  detailed route time     31 s          55 s               55 s + 48 s

Not settled: the fault depends on the placement near the fakeregfile pins, so another layout
may need more rounds. signoff's routing check confirmed 0 markers on the repaired layout.
