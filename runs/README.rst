Runs
====

One line per run that decided something. Each has a record in this folder.
Layout figures are at the slow corner unless the record says otherwise.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - r01
     - reference model only
     -
     -
     -
     -
     -
     -
     - ``r01-channel-rule.rst``
