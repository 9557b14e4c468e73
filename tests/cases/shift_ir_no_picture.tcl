# A drawing tool that stops at once, as a Python without the layout viewer's module does, so that
# no picture is written.
set ::env(PYTHON_EXE) /bin/false
