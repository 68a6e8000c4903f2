#!/usr/bin/env python3
import argparse
import random

SOURCE_NETS = 20        # /16 networks, each with a few /24 subnets
SOURCE_SUBNETS = 200
DESTINATION_SUBNETS = 40
DESTINATION_HOSTS = 300
SERVICE_PORTS = [22, 25, 53, 80, 123, 443, 993, 3306, 5432, 8080]


def ipv4(prefix, length, rng):
    host_bits = 32 - length
    return (prefix << host_bits) | rng.getrandbits(host_bits)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--keys", type=int, default=4000)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("output")
    args = parser.parse_args()
    rng = random.Random(args.seed)

    # ADDRESS PLAN
    networks = [rng.getrandbits(16) for _ in range(SOURCE_NETS)]
    subnets = [(rng.choice(networks) << 8) | rng.getrandbits(8) for _ in range(SOURCE_SUBNETS)]
    servers_nets = [rng.getrandbits(24) for _ in range(DESTINATION_SUBNETS)]
    servers = [ipv4(rng.choice(servers_nets), 24, rng) for _ in range(DESTINATION_HOSTS)]

    # FLOWS
    keys = set()
    while len(keys) < args.keys:
        source = ipv4(rng.choice(subnets), 24, rng)
        destination = rng.choice(servers)
        source_port = rng.randrange(1024, 65536)
        destination_port = rng.choice(SERVICE_PORTS)
        protocol = 17 if destination_port in (53, 123) else 6
        words = [source, destination, (source_port << 16) | destination_port, protocol, 0]
        keys.add(sum(w << (32 * i) for i, w in enumerate(words)))

    # KEY FILE
    # One key a line, bits 159 to 0 in hex. Words: w0 source IPv4, w1 destination IPv4, w2 source
    # port (31:16) and destination port (15:0), w3 protocol (7:0), w4 zero.
    with open(args.output, "w") as out:
        for key in sorted(keys):
            out.write(f"{key:040x}\n")


if __name__ == "__main__":
    main()
