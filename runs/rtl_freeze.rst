RTL freeze
==========

The RTL is frozen at commit f3c785c ("Narrow the spine crossings of append
responses and fills"). From here on an RTL change needs a reason from a
report, a review or a failing test, named in its commit message.

The last two changes before the freeze came from runs:

- f1b58e7 stopped the flush engine at FLUSH_LOW. The bench's config run
  found four write-backs where three were due, because the engine decided on
  a dirty count that did not yet hold its own operations in S1 to S3.
- f3c785c narrowed the spine. The routed top had 1,322 nets across the die's
  middle line against the plan's 1,100 (runs/top_route_2.rst). Append
  responses now cross as the slice's 45 bits and fill pages as 144-bit beats.

State at the freeze:

==============================  =======================================
item                            state
==============================  =======================================
bench                           12 runs pass on the RTL (make bench)
coverage                        100% of lines and branches at both levels
mutants                         29 of 30 (top) and 30 of 30 (slice),
                                runs/coverage_mutants_1.rst
gate-level bench                passes on both netlists of the slice,
                                from three random starts and all ones
slice layout                    routed, signed off but for the record row
top layout                      routed, see runs/top_scan_order_1.rst
==============================  =======================================

What the freeze leaves open is listed in signoff/pending and in the README.
