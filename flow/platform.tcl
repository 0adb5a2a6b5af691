# Slow-corner Liberty for the scripts that read the layout database outside the flow

foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
set_thread_count $::env(THREADS)
