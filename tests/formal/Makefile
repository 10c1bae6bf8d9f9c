# Proofs of the stage's group-length FIFO and the sequencer's covariance port

.PHONY: proofs
proofs:
	python3 group_queue.py
	python3 acc_port.py
