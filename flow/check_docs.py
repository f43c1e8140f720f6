#!/usr/bin/env python3
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent


def main():
    documents = sorted((ROOT / "doc").glob("*.rst"))
    if not documents:
        sys.exit("check_docs: no documents under doc/")
    failed = 0
    for document in documents:
        result = subprocess.run([sys.executable, "-m", "docutils", "--halt=warning", "--report=warning",
                                 str(document), "/dev/null"], capture_output=True, text=True, cwd=document.parent)
        status = "ok" if result.returncode == 0 else "FAILED"
        print(f"{document.relative_to(ROOT)}: {status}")
        if result.returncode != 0:
            failed += 1
            print(result.stderr.strip())
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
