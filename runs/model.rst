.. ----------------------------------------------------------------------------
.. model.rst   protocol and pipeline models on the frozen RTL
.. ----------------------------------------------------------------------------

==================================
Run record: protocol model rerun
==================================

1 Run
=====

Both Murphi models were run again with ``make model`` (rumur v2025.02.02,
four verifier threads, ``gcc -O2 -mcx16`` with gcc 12.4) at commit 6414225,
the RTL in which each half of the range entries has its own request
registers. The models were not changed. They do not read the RTL, so the run
checks that the protocol and the pipeline of the documents still pass, not
that the RTL follows them.

The verifiers ended as follows.

.. code-block:: text

   messages:  No error found.
              8194484 states, 25950900 rules fired in 56s.
   pipeline:  No error found.
              1613278 states, 44547880 rules fired in 171s.

The whole target took 4 minutes, translation and compilation included.

2 Results
=========

The figures are compared below with those of the model document (*Protocol
and pipeline models*, section 4). The state and rule counts are equal, and
only the times differ.

.. table:: Model runs

   ========== ============ ============== ============ ============== ========
   model      states       rules fired    time before  time this run  result
   ========== ============ ============== ============ ============== ========
   messages   8,194,484    25,950,900     52 s         56 s           no error
   pipeline   1,613,278    44,547,880     185 s        171 s          no error
   ========== ============ ============== ============ ============== ========

3 What the pipeline model leaves out
====================================

The pipeline model passes with a write bound of 5 cycles, but the RTL does
not keep it. In the RTL the hold that lowers the readys and ``reqP_ready``
itself are both registered, the hold clears a cycle after the write, and a
range SRAM write waits for R2 and for the two cycles around an invalidation
start. A page write or sweep access then waits up to 7 cycles and a range
SRAM write up to 10, and ``reqP_ready`` can be low for 10 consecutive cycles
(interface document, section 4.4). To check these times the model needs this
newer cycle behaviour and a ``WRITE_LIMIT`` of 10. It was not given them,
because that changes what the model checks. Until then the testbench
assertion on the ready low time stands in for it.

4 Not run
=========

``make model-mutants`` was not run, so the broken copies of the model
document (section 4) were not checked again.

5 Run KG1: the PASID test of release 1.1
=========================================

5.1 Change
----------

Release 1.1 gives ``inv_data[63]`` the meaning ``KEEP_GLOBAL``, and the
message model was changed to check it. Software may now raise three forms of
invalidation for the page it changed: the page under its stored PASID, the
same with ``KEEP_GLOBAL`` set on the global page, where the bit must not be
read, and ``ALL`` over every VA with or without ``KEEP_GLOBAL``. The range
entry, the pending range write and the 4 KB ways share one PASID test, and
walks are marked stale as before. Two broken copies were added for the new
bit. The pipeline model has no PASIDs and was not changed.

5.2 Results
-----------

Run KG1 is ``make model`` at commit 8e1fac8, whose models are those of
commit 53b00f6 (rumur v2025.02.02, four verifier threads, gcc 12.4 with
``-O2 -mcx16``). The verifiers ended as follows.

.. code-block:: text

   messages:  No error found.
              26997008 states, 88028752 rules fired in 179s.
   pipeline:  No error found.
              1613278 states, 44547880 rules fired in 162s.

The whole target took 5 minutes 52 seconds. The message model grew by a
factor of 3.3, which is the three forms of invalidation for each changed
page, and it stays under the five minutes allowed for one model.

.. table:: Model runs before and after KEEP_GLOBAL

   ========== ============ ============== ============ ============== ========
   model      states       rules fired    time before  time this run  result
   ========== ============ ============== ============ ============== ========
   messages   26,997,008   88,028,752     56 s         179 s          no error
   pipeline   1,613,278    44,547,880     171 s        162 s          no error
   ========== ============ ============== ============ ============== ========

The states and rules of the message model before the change were 8,194,484
and 25,950,900.

5.3 Broken copies
-----------------

``make model-mutants`` was run on the same models, and every copy failed.
The two new copies are listed below with the state count at which the
verifier stopped.

.. table:: Broken copies for KEEP_GLOBAL

   ====================================== ============================== ========
   broken rule                            check that failed              states
   ====================================== ============================== ========
   ``KEEP_GLOBAL`` read with ``ALL``      tables agree with the page     436,705
   clear                                  table
   ``KEEP_GLOBAL`` narrowing the stale    tables agree with the page     78,230
   walks                                  table
   ====================================== ============================== ========

5.4 Not checked
---------------

The model's checks find a translation that should have been removed, but
not an entry removed that should have stayed. A block that ignored
``KEEP_GLOBAL`` and cleared global entries under ``ALL`` would therefore
pass. The testbench test ``keep_global`` checks that such entries still hit.
The page write check is not a separate step in the model, and invalidations
with ``ALL`` over less than every VA are not raised (document *Protocol and
pipeline models*, section 2.3).

