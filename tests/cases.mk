# Known-answer vectors written by the reference model

PYTHON ?= python3
CASES := tests/cases/crc5.hex tests/cases/packets.hex tests/cases/decode.hex tests/cases/responses.hex

.PHONY: cases
cases: $(CASES)

$(CASES) &: model/srio_ref.py
	$(PYTHON) model/srio_ref.py --out tests/cases
