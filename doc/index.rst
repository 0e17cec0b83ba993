===========
Aktobe-WDB
===========

Aktobe-WDB is the CXL.mem write data path of one x16 root port on ASAP7. Its
documents are:

* Aktobe-WDB plan, the specification with its floorplan and clocking
* Aktobe-WDB interface, the ports and registers as they are verified
* Aktobe-WDB design review, the review findings and the runs that cover them
* Aktobe-WDB integration, what chip integration must provide around the block
