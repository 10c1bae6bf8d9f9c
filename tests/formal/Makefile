# Proofs of the stage's group-length FIFO

.PHONY: proofs
proofs:
	python3 group_queue.py
