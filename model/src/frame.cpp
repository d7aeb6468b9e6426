// Pseudowire frame packing and parsing
#include "core.h"

namespace ple {

namespace {

void put_be(uint8_t* out, uint64_t value, int bytes) {
  for (int i = bytes - 1; i >= 0; --i) {
    out[i] = uint8_t(value);
    value >>= 8;
  }
}

uint64_t get_be(const uint8_t* in, int bytes) {
  uint64_t value = 0;
  for (int i = 0; i < bytes; ++i) value = value << 8 | in[i];
  return value;
}

constexpr int kOfsDst = 0, kOfsSrc = 6, kOfsType = 12, kOfsTunnel = 14, kOfsPw = 18;
constexpr int kOfsControl = 22, kOfsTs = 26, kOfsBlocks = 30;

uint32_t label_word(uint32_t label, bool bottom) { return (label & 0xfffff) << 12 | (bottom ? 1u : 0u) << 8 | 64; }

}  // namespace

void encode_frame(const Config& cfg, const Packet& packet, Frame& frame) {
  uint8_t* out = frame.bytes.data();
  put_be(out + kOfsDst, cfg.mac_peer, 6);
  put_be(out + kOfsSrc, cfg.mac_local, 6);
  put_be(out + kOfsType, kEtherTypeMpls, 2);
  put_be(out + kOfsTunnel, label_word(cfg.tunnel_label, false), 4);
  put_be(out + kOfsPw, label_word(cfg.pw_label_base + packet.client, true), 4);
  put_be(out + kOfsControl, uint32_t(packet.first_lane & 0xf) << 24 | uint32_t(packet.wide) << 16 | packet.seq, 4);
  put_be(out + kOfsTs, packet.ts, 4);

  // blocks little-endian in one 2,176-bit vector
  unsigned __int128 acc = 0;
  int bits = 0;
  uint8_t* payload = out + kOfsBlocks;
  for (const Block& blk : packet.blocks) {
    acc |= ((unsigned __int128)(blk.high & 0xf) << 64 | blk.low) << bits;
    bits += 68;
    while (bits >= 8) {
      *payload++ = uint8_t(acc);
      acc >>= 8;
      bits -= 8;
    }
  }
  frame.client = packet.client;
  frame.tag = packet.tag;
}

Decode decode_frame(const Config& cfg, const uint8_t* in, int length, Packet& packet) {
  if (length != kFrameBytes) return Decode::kBadLength;

  // headers
  uint32_t tunnel = uint32_t(get_be(in + kOfsTunnel, 4));
  uint32_t pw = uint32_t(get_be(in + kOfsPw, 4));
  uint32_t control = uint32_t(get_be(in + kOfsControl, 4));
  if (get_be(in + kOfsType, 2) != kEtherTypeMpls) return Decode::kBadHeader;
  if (tunnel >> 12 != cfg.tunnel_label || (tunnel >> 8 & 1) != 0) return Decode::kBadHeader;
  if ((pw >> 8 & 1) != 1 || control >> 28 != 0) return Decode::kBadHeader;
  uint32_t label = pw >> 12;
  if (label < cfg.pw_label_base || label >= cfg.pw_label_base + kClients) return Decode::kBadHeader;

  packet.client = int(label - cfg.pw_label_base);
  packet.first_lane = int(control >> 24 & 0xf);
  packet.wide = (control >> 16 & 1) != 0;
  packet.seq = uint16_t(control);
  packet.ts = uint32_t(get_be(in + kOfsTs, 4));
  if (packet.first_lane >= kLanes) return Decode::kBadHeader;

  // client map
  if (!(cfg.client_enable >> packet.client & 1)) return Decode::kMisdirected;
  if (packet.wide != cfg.wide) return Decode::kMisdirected;
  if (cfg.wide ? packet.client != 0 : packet.first_lane != 0) return Decode::kMisdirected;

  // blocks
  unsigned __int128 acc = 0;
  int bits = 0;
  const uint8_t* payload = in + kOfsBlocks;
  for (Block& blk : packet.blocks) {
    while (bits < 68) {
      acc |= (unsigned __int128)(*payload++) << bits;
      bits += 8;
    }
    blk.low = uint64_t(acc);
    blk.high = uint32_t(acc >> 64) & 0xf;
    acc >>= 68;
    bits -= 68;
  }
  return Decode::kOk;
}

}  // namespace ple
