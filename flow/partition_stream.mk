PARTITION_STREAM_DIR ?= build/partition_stream

partition-stream:
	PARTITION_STREAM_DIR=$(PARTITION_STREAM_DIR) tb_partition/run.sh

.PHONY: partition-stream
