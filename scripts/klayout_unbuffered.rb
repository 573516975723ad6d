# Start-up script for KLayout batch runs of the kit's decks (klayout -rm).
# KLayout's Ruby buffers standard output when it is written to a file, so a deck that
# prints one line per rule shows nothing until it ends. This makes each line appear when
# it is printed, so that a long run's log shows which rule it has reached.
$stdout.sync = true
$stderr.sync = true
