# Test code files

import os
import sys

import codes
import ldpc
import schedule

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(ROOT, "tests", "cases")
STREAM_FILE = os.path.join(CASES, "code_stream.hex")
CONFIG_FILE = os.path.join(CASES, "code_config.hex")


def test_schedule():
    """The schedule of the project's test codes, as the generated files hold it."""
    return schedule.build_schedule(codes.code_a().llr_rows(), codes.code_b().llr_rows())


def load_test_schedule():
    """The schedule read back from the generated files."""
    return ldpc.load_schedule(STREAM_FILE, CONFIG_FILE)


def main():
    print("building code A and code B")
    for code in (codes.code_a(), codes.code_b()):
        print(f"code {code.name}: ({code.length}, {code.information}), {code.edges} edges")
    print("scheduling")
    try:
        built = test_schedule()
    except ldpc.ScheduleError as error:
        print(f"schedule refused: {error}", file=sys.stderr)
        return 1
    for line in schedule.report(built):
        print(line)
    os.makedirs(CASES, exist_ok=True)
    schedule.write_files(built, STREAM_FILE, CONFIG_FILE)
    print(f"wrote {os.path.relpath(STREAM_FILE, ROOT)} and {os.path.relpath(CONFIG_FILE, ROOT)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
