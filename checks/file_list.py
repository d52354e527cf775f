import os
import sys


# A list that comes out empty, or that names a file that is not there, stops the
# check before its tools run, since a tool given too few files can still pass.
def check_files(check, kind, paths):
    if not paths:
        print(f"FAIL {check}: empty {kind} list")
        sys.exit(1)
    missing = [str(path) for path in paths if not os.path.isfile(path)]
    if missing:
        print(f"FAIL {check}: missing {kind} file {', '.join(missing)}")
        sys.exit(1)
