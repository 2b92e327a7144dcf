M1: protocol models
===================

M1 is ``make model`` in the main checkout at 6f70a59 (the models last changed in 7272387),
with Rumur 2025.02.02 from the Debian package and two threads, alone on the 15-core machine apart from document
edits.
It took 11 minutes 50 seconds and 280 MB, and ended with status 0.

.. list-table::
   :header-rows: 1

   * - Run
     - States
     - Result
   * - ``messages_two_lines``
     - 3,401,836
     - no error (238 s)
   * - ``messages_three_lines``
     - 267,493
     - no error (28 s)
   * - ``pipeline_two_lines``
     - 1,660,480
     - no error (94 s)
   * - ``pipeline_three_lines``
     - 399,418
     - no error (33 s)
   * - ``messages_fault_1`` to ``_6``
     - 2,727 to 30,190
     - each fails with the message that ``murphi/model.mk`` expects
   * - ``pipeline_fault_1`` to ``_4``
     - 1,564 to 3,632
     - each fails with the message that ``murphi/model.mk`` expects

The state counts equal those in ``doc/models.rst``; the exploration times there are from an earlier machine.
M1 covers the model rows DR-3 to DR-6, R2-1, R2-2 and R2-5 of ``doc/design_review.rst``.
