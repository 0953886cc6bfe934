# Signed database check

import hashlib
import json
import sys


def fail(text):
    print(f"[views] FAIL {text}")
    sys.exit(1)


def digest(path):
    sha = hashlib.sha256()
    try:
        with open(path, "rb") as data:
            for block in iter(lambda: data.read(1 << 20), b""):
                sha.update(block)
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    return sha.hexdigest()


def main():
    if len(sys.argv) < 3:
        fail("usage: check_signed.py REPORT_JSON FILE...")
    report_path = sys.argv[1]
    try:
        with open(report_path) as report_file:
            report = json.load(report_file)
    except (OSError, ValueError) as error:
        fail(f"cannot read {report_path}: {error}")
    inputs = report.get("inputs", {})
    print(f"[views] sign-off run {report_path}: verdict {report.get('verdict')}, signoff {report.get('version')}")

    # Match each file to the input of the same name that the run hashed
    for path in sys.argv[2:]:
        tail = "/".join(path.split("/")[-2:])
        named = [key for key in inputs if key == tail or key.endswith("/" + tail)]
        if len(named) != 1:
            fail(f"{report_path} names {len(named)} inputs ending in {tail}")
        if digest(path) != inputs[named[0]]:
            fail(f"{path} is not the {named[0]} that the run signed")
        print(f"[views] {path} is the {named[0]} that the run signed")


main()
