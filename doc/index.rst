Alpamayo-VMU
============

Alpamayo-VMU is the vector memory unit of our in-order vector processor, built in
ASAP7 at 1.066 GHz with four hardened bank partitions and 25 SRAM macros.

* `Specification <spec.html>`_
* `Interface <interface.html>`_
* `Bank partition interface <partition.html>`_
* `Ordering <ordering.html>`_
* `Verification <verification.html>`_
* `Test <test.html>`_
* `Design review <design_review.html>`_
* `Integration notes <integration.html>`_
