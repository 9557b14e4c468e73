# A check run before sign-off, with no parasitics to read.
SIGNOFF_OUT=tests/cases/no_signoff_run
