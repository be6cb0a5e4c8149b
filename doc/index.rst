==========
Fujara-SFN
==========

Fujara-SFN is the SFN timing and guard-interval inserter for four DVB-T2 channels. It
delays each channel to its emission time on the site's PPS-disciplined time base,
resamples it onto that time base, inserts the guard interval and sends the samples on
three source-synchronous lanes. It is one flat ASAP7 block with a 1.0 GHz core clock
and 24 SRAM macros.

* `Specification <specification.html>`__ gives the design, with its floorplan, clocking
  and budgets, and what has been verified so far.
* `Interface <interface.html>`__ gives the ports, registers and word formats, and the
  outcome wherever two requests meet.
* `Integration notes <integration.html>`__ are for the owner of the chip's top level.
* `Design review <design_review.html>`__ lists the faults found in the specification,
  their fixes and the runs that cover them.
* `Release 1.0 note <release-1.0.html>`__ says what release 1.0 holds, which checks
  were run and what stays open.
* `Release 1.0.1 note <release-1.0.1.html>`__ says what changed from 1.0 and why, what
  its first build showed and what stays open.
